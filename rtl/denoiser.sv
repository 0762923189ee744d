// Denoiser window and noise power estimate over the time-domain taps of one hop.
module denoiser (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              hop,
  input  pucch_pkg::alloc_t alloc,
  output logic [7:0]        win_len,
  output logic [7:0]        win_pre,
  input  logic              snoop_valid,
  input  logic [7:0]        snoop_addr,
  input  logic [17:0]       snoop_i,
  input  logic [17:0]       snoop_q,
  input  logic              finish,
  output logic              sigma2_valid,
  output logic [31:0]       sigma2_0,
  output logic [31:0]       sigma2_1,
  output logic [31:0]       sigma2_out
);

  import pucch_pkg::*;
  import denoiser_scale_pkg::*;

  localparam int TOTAL_W = 46;           // 764 noise taps of at most 2^35 each
  localparam int NUM_W = TOTAL_W + NS_W;
  localparam int COUNT_W = $clog2(NUM_W + 1);

  // HOP PARAMETERS
  logic [7:2]  m_upper;
  logic [7:0]  m;
  logic [1:0]  cover_shift;
  logic [1:0]  win_shift;
  logic [3:0]  len_idx;
  logic [23:0] noise_floor;
  logic [1:0]  sd;
  logic        hop_q;
  logic        alloc_hop;

  // M is a multiple of 4, so its low bits are tied off instead of held in unreset flops that
  // synthesis would turn into constants while simulation starts them at random.
  assign m = {m_upper, 2'b00};

  always_ff @(posedge clk) begin
    if (start) begin
      m_upper <= alloc.m[7:2];
      cover_shift <= alloc.format4 ? (alloc.cf[2] ? 2'd2 : 2'd1) : 2'd0;
      win_shift <= alloc.cfg.win_shift;
      len_idx <= alloc.len_idx;
      noise_floor <= alloc.cfg.noise_floor;
      sd <= dmrs_shift(hop ? alloc.n_dmrs_h1 : alloc.n_dmrs_h0);
      hop_q <= hop;
      alloc_hop <= alloc.hop;
    end
  end

  function automatic logic [1:0] dmrs_shift(input logic [2:0] count);
    return count[2] ? 2'd2 : (count[1] ? 2'd1 : 2'd0);
  endfunction

  // WINDOW
  logic [7:0] spacing;
  logic [8:0] spacing2;
  logic [7:0] width_full;
  logic [7:0] width;
  logic [7:0] noise_low;
  logic [7:0] noise_high;
  logic [9:0] noise_count;

  assign width_full = m >> (3'd2 + 3'(win_shift));

  always_ff @(posedge clk) begin
    spacing <= m >> cover_shift;
    spacing2 <= 9'(m >> cover_shift) << 1;
    if (width_full >= (m >> cover_shift)) begin
      width <= (m >> cover_shift) - 8'd1;
    end else if (width_full == 8'd0) begin
      width <= 8'd1;
    end else begin
      width <= width_full;
    end
  end

  assign win_len = width;
  assign win_pre = width >> 2;

  // A tap t is noise when t mod (M/K) lies in [W - pre, M/K - pre), and there are M - K*W such taps.
  always_ff @(posedge clk) begin
    noise_low <= width - (width >> 2);
    noise_high <= spacing - (width >> 2);
    noise_count <= {m - (width << cover_shift), 2'b00};
  end

  // SNOOP PIPELINE
  // A tap x splits into a signed high part h = x[17:9] and an unsigned low part l = x[8:0], so
  // x^2 = h^2 2^18 + h l 2^10 + l^2 takes three 9-bit products instead of one 18-bit square.
  logic               tap_valid;
  logic [7:0]         tap_addr;
  logic signed [17:0] tap_i;
  logic signed [17:0] tap_q;
  logic               part_valid;
  logic [8:0]         fold_addr;
  logic [1:0][16:0]   part_hh;
  logic [1:0][17:0]   part_hl;
  logic [1:0][17:0]   part_ll;
  logic               power_valid;
  logic [36:0]        power;
  logic [8:0]         residue;
  logic               is_noise;
  logic [TOTAL_W-1:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      part_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      tap_valid <= snoop_valid;
      part_valid <= tap_valid;
      power_valid <= part_valid && is_noise;
    end
  end

  always_ff @(posedge clk) begin
    tap_addr <= snoop_addr;
    tap_i <= snoop_i;
    tap_q <= snoop_q;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic signed [8:0] high;
      logic signed [9:0] low;
      high = signed'(k == 0 ? tap_i[17:9] : tap_q[17:9]);
      low = signed'({1'b0, k == 0 ? tap_i[8:0] : tap_q[8:0]});
      part_hh[k] <= 17'(high * high);
      part_hl[k] <= 18'(high * low);
      part_ll[k] <= 18'(low * low);
    end
    fold_addr <= (9'(tap_addr) >= spacing2) ? 9'(tap_addr) - spacing2 : 9'(tap_addr);
  end

  assign residue = (fold_addr >= 9'(spacing)) ? fold_addr - 9'(spacing) : fold_addr;
  assign is_noise = (residue >= 9'(noise_low)) && (residue < 9'(noise_high));

  always_ff @(posedge clk) begin
    power <= (37'(part_hh[0]) << 18) + (37'(signed'(part_hl[0])) <<< 10) + 37'(part_ll[0])
        + (37'(part_hh[1]) << 18) + (37'(signed'(part_hl[1])) <<< 10) + 37'(part_ll[1]);
  end

  // CONTROL TOKENS
  // start and finish travel beside the snoop pipeline, so the sum sees them in input order.
  logic [2:0] clear_pipe;
  logic [3:0] finish_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pipe <= '0;
      finish_pipe <= '0;
    end else begin
      clear_pipe <= {clear_pipe[1:0], start};
      finish_pipe <= {finish_pipe[2:0], finish};
    end
  end

  // NOISE SUM
  always_ff @(posedge clk) begin
    if (clear_pipe[2]) begin
      total <= '0;
    end else if (power_valid) begin
      total <= total + TOTAL_W'(power);
    end
  end

  // SIGMA2 DIVISION
  // floor(floor(T * NS / n) / 2^s) equals floor(floor(T * NS / 2^s) / n), so the divider
  // stops s bits early instead of shifting the quotient.
  typedef enum logic [1:0] {
    DIV_IDLE,
    DIV_SCALE,
    DIV_STEP,
    DIV_DONE
  } div_state_e;

  div_state_e         div_state;
  logic [COUNT_W-1:0] div_count;
  logic [9:0]         div_count_noise;
  logic [NS_W-1:0]    div_scale;
  logic [2:0]         div_shift;
  logic [23:0]        div_floor;
  logic               div_hop;
  logic               div_alloc_hop;
  logic [TOTAL_W-1:0] multiplicand;
  logic [NUM_W-1:0]   numerator;
  logic [9:0]         remainder;
  logic [10:0]        trial;
  logic [31:0]        quotient;
  logic               overflow;
  logic [31:0]        result;
  logic               result_valid;

  always_ff @(posedge clk) begin
    if (finish) begin
      div_count_noise <= noise_count;
      div_scale <= NS[NS_W * len_idx +: NS_W];
      div_shift <= 3'(NSH[NSH_W * len_idx +: NSH_W]) - 3'(sd);
      div_floor <= noise_floor;
      div_hop <= hop_q;
      div_alloc_hop <= alloc_hop;
    end
  end

  assign trial = {remainder, numerator[NUM_W-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_state <= DIV_IDLE;
      div_count <= '0;
    end else begin
      case (div_state)
        DIV_IDLE: begin
          if (finish_pipe[3]) begin
            div_state <= DIV_SCALE;
            div_count <= COUNT_W'(NS_W - 1);
          end
        end
        DIV_SCALE: begin
          if (div_count == '0) begin
            div_state <= DIV_STEP;
            div_count <= COUNT_W'(NUM_W - 1) - COUNT_W'(div_shift);
          end else begin
            div_count <= div_count - 1'b1;
          end
        end
        DIV_STEP: begin
          if (div_count == '0) begin
            div_state <= DIV_DONE;
          end else begin
            div_count <= div_count - 1'b1;
          end
        end
        default: begin
          div_state <= DIV_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (div_state)
      DIV_IDLE: begin
        multiplicand <= total;
        numerator <= '0;
        remainder <= '0;
        quotient <= '0;
        overflow <= 1'b0;
      end
      DIV_SCALE: begin
        numerator <= (numerator << 1) + (div_scale[div_count[$clog2(NS_W)-1:0]] ? NUM_W'(multiplicand) : '0);
      end
      DIV_STEP: begin
        numerator <= numerator << 1;
        overflow <= overflow || quotient[31];
        if (trial >= 11'(div_count_noise)) begin
          remainder <= 10'(trial - 11'(div_count_noise));
          quotient <= {quotient[30:0], 1'b1};
        end else begin
          remainder <= trial[9:0];
          quotient <= {quotient[30:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  // RESULT
  assign result = overflow ? 32'hffff_ffff : (quotient < 32'(div_floor) ? 32'(div_floor) : quotient);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sigma2_0 <= '0;
      sigma2_1 <= '0;
      result_valid <= 1'b0;
      sigma2_valid <= 1'b0;
      sigma2_out <= '0;
    end else begin
      result_valid <= (div_state == DIV_DONE);
      sigma2_valid <= result_valid;
      if (div_state == DIV_DONE && !div_hop) begin
        sigma2_0 <= result;
      end
      if (div_state == DIV_DONE && div_hop) begin
        sigma2_1 <= result;
      end
      if (result_valid) begin
        sigma2_out <= div_alloc_hop ? 32'((33'(sigma2_0) + 33'(sigma2_1)) >> 1) : sigma2_0;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!finish_pipe[3] || div_state == DIV_IDLE);
      assert (!(start && finish));
    end
  end

endmodule
