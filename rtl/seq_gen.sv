// Conjugate DMRS phasor generator for one DMRS symbol.
module seq_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  pucch_pkg::alloc_t alloc,
  input  logic [1:0]        sym,
  output logic              ph_valid,
  input  logic              ph_ready,
  output logic [15:0]       ph_i,
  output logic [15:0]       ph_q
);

  import pucch_pkg::*;
  import seq_tables_pkg::*;

  // SYMBOL PARAMETERS
  logic        table_mode;
  logic        v_used;
  logic [8:0]  root;                    // {parity, q for v = 0}
  logic [4:0]  u;
  logic [3:0]  cs;
  logic [7:2]  m_upper;
  logic [7:0]  m;
  logic [7:0]  n_zc;
  logic [26:0] k_zc;
  logic [15:0] cs_all;

  assign cs_all = alloc.cs;

  // M is a multiple of 4, so its low bits are tied off instead of held in unreset flops that
  // synthesis would turn into constants while simulation starts them at random.
  assign m = {m_upper, 2'b00};

  always_ff @(posedge clk) begin
    if (start) begin
      table_mode <= alloc.len_idx < 4'd2;
      v_used <= alloc.v && alloc.len_idx >= 4'd5;
      root <= ZC_ROOT[{alloc.len_idx, alloc.u} * 9 +: 9];
      u <= alloc.u;
      cs <= cs_all[sym * 4 +: 4];
      m_upper <= alloc.m[7:2];
      n_zc <= ZC_N[alloc.len_idx * 8 +: 8];
      k_zc <= ZC_K[alloc.len_idx * 27 +: 27];
    end
  end

  // ROOT SETUP
  // q in the first cycle, the recursion constants in the second, the recursion loads in the third.
  logic [2:0]         setup;
  logic [7:0]         q;
  logic signed [10:0] two_n;
  logic signed [10:0] add_c1;           // 2q
  logic signed [10:0] add_c2;           // 2q - 2N
  logic signed [10:0] add_c3;           // 2q - 4N
  logic signed [4:0]  cs_wrap;          // cs - 12

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= '0;
    end else if (start) begin
      setup <= 3'd1;
    end else begin
      setup <= setup << 1;
    end
  end

  // v = 1 takes the other integer next to N_ZC (u+1) / 31
  always_ff @(posedge clk) begin
    if (v_used) begin
      q <= root[7:0] + (root[8] ? 8'hff : 8'd1);
    end else begin
      q <= root[7:0];
    end
    two_n <= {2'b00, n_zc, 1'b0};
    add_c1 <= {2'b00, q, 1'b0};
    add_c2 <= {2'b00, q, 1'b0} - two_n;
    add_c3 <= {2'b00, q, 1'b0} - {two_n[9:0], 1'b0};
  end

  assign cs_wrap = {1'b0, cs} - 5'sd12;

  // RECURSION
  // idx(n+1) = idx(n) + D(n) and D(n+1) = D(n) + 2q, both mod 2 N_ZC. D - 2 N_ZC is kept beside
  // D, so each step is one add per candidate and a select on the sign.
  logic               advance;
  logic               gen_active;
  logic               gen_active_next;
  logic               gen_advance;      // advance while gen_active
  logic [7:0]         gen_count;
  logic signed [10:0] idx;
  logic signed [10:0] step;             // D
  logic signed [10:0] step_wrap;        // D - 2N
  logic [3:0]         shift_idx;        // cs * n mod 12
  logic [47:0]        row;
  logic signed [10:0] idx_wrap;
  logic signed [10:0] step_next;
  logic signed [4:0]  shift_next;

  assign idx_wrap = idx + step_wrap;
  assign step_next = step + add_c2;
  assign shift_next = $signed({1'b0, shift_idx}) + cs_wrap;

  always_comb begin
    gen_active_next = gen_active;
    if (start) begin
      gen_active_next = 1'b0;
    end else if (setup[2]) begin
      gen_active_next = 1'b1;
    end else if (gen_advance && gen_count == m - 8'd1) begin
      gen_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else begin
      gen_active <= gen_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (setup[2]) begin
      gen_count <= '0;
      idx <= '0;
      step <= add_c1;
      step_wrap <= add_c2;
      shift_idx <= '0;
      row <= (m == 8'd12) ? {24'd0, PHI12[u * 24 +: 24]} : PHI24[u * 48 +: 48];
    end else if (gen_advance) begin
      gen_count <= gen_count + 8'd1;
      idx <= (idx_wrap >= 0) ? idx_wrap : idx + step;
      if (step_next >= 0) begin
        step <= step_next;
        step_wrap <= step + add_c3;
      end else begin
        step <= step + add_c1;
        step_wrap <= step_next;
      end
      shift_idx <= (shift_next >= 0) ? shift_next[3:0] : shift_idx + cs;
      row <= row >> 2;
    end
  end

  // PHASE WORD
  // The ZC phase word is -((idx K + 2^15) >> 16); K is split at bit 16 so the two products
  // take one stage and their sum the next.
  logic        p1_valid;
  logic [2:0]  p1_table;
  logic [15:0] p1_shift;
  logic [9:0]  p1_low;                  // bits 24:15 of idx * K[15:0]
  logic [15:0] p1_high;
  logic        p2_valid;
  logic [2:0]  p2_table;
  logic [15:0] p2_shift;
  logic [15:0] p2_zc_word;
  logic        p3_valid;
  logic [11:0] p3_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else if (start) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= gen_active;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // table phase varphi * 2^13: codes 0..3 stand for varphi -3, -1, 1, 3
  always_ff @(posedge clk) begin
    if (advance) begin
      p1_table <= {!row[1], row[0], 1'b1};
      p1_shift <= CSW8[shift_idx * 16 +: 16];
      p1_low <= 10'((25'(idx[8:0]) * 25'(k_zc[15:0])) >> 15);
      p1_high <= 16'(16'(idx[8:0]) * 16'(k_zc[26:16]));
      p2_table <= p1_table;
      p2_shift <= p1_shift;
      p2_zc_word <= p1_high + 16'(p1_low[9:1]) + 16'(p1_low[0]);
      if (table_mode) begin
        p3_index <= {p2_shift[15:13] + p2_table, p2_shift[12:4]};
      end else begin
        p3_index <= 12'((p2_shift - p2_zc_word) >> 4);
      end
    end
  end

  // PHASOR TABLE
  logic        p4_valid;
  logic [1:0]  p4_quadrant;
  logic        p4_swap;
  logic [9:0]  p4_addr;
  logic        p5_valid;
  logic [1:0]  p5_quadrant;
  logic [14:0] p5_cos;
  logic [14:0] p5_sin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
    end else if (start) begin
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
    end else if (advance) begin
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
    end
  end

  // Past the octant, cos and sin swap roles at 1024 - rest.
  always_ff @(posedge clk) begin
    if (advance) begin
      p4_quadrant <= p3_index[11:10];
      p4_swap <= p3_index[9:0] > 10'd512;
      p4_addr <= (p3_index[9:0] > 10'd512) ? 10'(11'd1024 - {1'b0, p3_index[9:0]}) : p3_index[9:0];
      p5_quadrant <= p4_quadrant;
      p5_cos <= p4_swap ? OCT_SIN[p4_addr * 15 +: 15] : OCT_COS[p4_addr * 15 +: 15];
      p5_sin <= p4_swap ? OCT_COS[p4_addr * 15 +: 15] : OCT_SIN[p4_addr * 15 +: 15];
    end
  end

  // P = (cos, -sin); each quadrant turns (c, s) into (-s, c)
  logic [15:0] phasor_i;
  logic [15:0] phasor_q;

  always_comb begin
    case (p5_quadrant)
      2'd0: begin
        phasor_i = {1'b0, p5_cos};
        phasor_q = -{1'b0, p5_sin};
      end
      2'd1: begin
        phasor_i = -{1'b0, p5_sin};
        phasor_q = -{1'b0, p5_cos};
      end
      2'd2: begin
        phasor_i = -{1'b0, p5_cos};
        phasor_q = {1'b0, p5_sin};
      end
      default: begin
        phasor_i = {1'b0, p5_sin};
        phasor_q = {1'b0, p5_cos};
      end
    endcase
  end

  // OUTPUT SKID BUFFER
  // A phasor that arrives while the output is held goes to the skid entry, and the pipeline
  // stops while that entry is full.
  logic        skid_valid;
  logic        skid_next;
  logic [15:0] skid_i;
  logic [15:0] skid_q;

  // The pipeline moves on the skid flag, never on ph_ready, which loads only the output stage.
  // The recursion takes its own registered copy of the advance, made from the next-cycle state,
  // so that neither flag drives every register.
  assign advance = !skid_valid;
  assign skid_next = !start && !ph_ready && (skid_valid || ph_valid && p5_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph_valid <= 1'b0;
      skid_valid <= 1'b0;
      gen_advance <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      gen_advance <= !skid_next && gen_active_next;
      if (start) begin
        ph_valid <= 1'b0;
      end else if (!ph_valid || ph_ready) begin
        ph_valid <= skid_valid || p5_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_i <= phasor_i;
      skid_q <= phasor_q;
    end
    if (!ph_valid || ph_ready) begin
      ph_i <= skid_valid ? skid_i : phasor_i;
      ph_q <= skid_valid ? skid_q : phasor_q;
    end
  end

  // CHECKS
  // start flushes the pipeline, so the consumer must not take a phasor in that cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && ph_valid && ph_ready));
      assert (gen_advance == (advance && gen_active));
    end
  end

endmodule
