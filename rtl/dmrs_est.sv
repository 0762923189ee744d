// Least-squares DMRS estimate per antenna and hop, averaged into the estimate memories.
module dmrs_est (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   abort,
  input  pucch_pkg::alloc_t      alloc,
  input  logic                   dmrs_valid,
  output logic                   dmrs_ready,
  input  logic [127:0]           dmrs_beat,
  input  logic [1:0]             dmrs_sym,
  input  logic [7:0]             dmrs_sc,
  output logic                   seq_start,
  output logic [1:0]             seq_sym,
  input  logic                   ph_valid,
  output logic                   ph_ready,
  input  logic [15:0]            ph_i,
  input  logic [15:0]            ph_q,
  output pucch_pkg::mem128_req_t est0_req,
  output pucch_pkg::mem128_req_t est1_req,
  input  logic [127:0]           est0_rdata,
  input  logic [127:0]           est1_rdata,
  output logic                   hop_done,
  output logic                   hop_done_idx
);

  import pucch_pkg::*;

  localparam int PH_DEPTH = 4;

  logic clear;

  assign clear = start || abort;

  // ALLOCATION
  logic [7:2] m_upper;
  logic [7:0] m;
  logic       hopping;
  logic [2:0] n_dmrs;
  logic [2:0] n_dmrs_h0;
  logic [1:0] sd_h0;
  logic [1:0] sd_h1;

  function automatic logic [1:0] log2_count(input logic [2:0] count);
    return count[2] ? 2'd2 : {1'b0, count[1]};
  endfunction

  // M is a multiple of 4, so its low bits are tied off instead of held in unreset flops that
  // synthesis would turn into constants while simulation starts them at random.
  assign m = {m_upper, 2'b00};

  always_ff @(posedge clk) begin
    if (start) begin
      m_upper <= alloc.m[7:2];
      hopping <= alloc.hop;
      n_dmrs <= alloc.n_dmrs;
      n_dmrs_h0 <= alloc.n_dmrs_h0;
      sd_h0 <= log2_count(alloc.n_dmrs_h0);
      sd_h1 <= log2_count(alloc.n_dmrs_h1);
    end
  end

  // SEQUENCE REQUESTS
  // The next symbol's phasors are requested once all M of the current one are in the FIFO.
  // ph_ready stays low in the request cycle, since seq_gen flushes its pipeline on start.
  logic       gen_open;
  logic [7:0] ph_count;
  logic       ph_push;
  logic       ph_last;
  logic       ph_more;

  assign ph_push = ph_valid && ph_ready;
  assign ph_last = ph_push && ph_count == m - 8'd1;
  assign ph_more = 3'(seq_sym) + 3'd1 < n_dmrs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      seq_sym <= '0;
      gen_open <= 1'b0;
      ph_count <= '0;
    end else if (abort) begin
      seq_start <= 1'b0;
      gen_open <= 1'b0;
    end else if (start) begin
      seq_start <= 1'b1;
      seq_sym <= '0;
      gen_open <= 1'b0;
      ph_count <= '0;
    end else begin
      seq_start <= ph_last && ph_more;
      if (ph_last && ph_more) begin
        seq_sym <= seq_sym + 2'd1;
      end
      if (seq_start) begin
        gen_open <= 1'b1;
      end else if (ph_last) begin
        gen_open <= 1'b0;
      end
      if (ph_last) begin
        ph_count <= '0;
      end else if (ph_push) begin
        ph_count <= ph_count + 8'd1;
      end
    end
  end

  // PHASOR FIFO
  logic [PH_DEPTH-1:0][31:0] ph_fifo;
  logic [1:0]                ph_wr;
  logic [1:0]                ph_rd;
  logic [2:0]                ph_fill;
  logic [2:0]                ph_fill_next;
  logic                      ph_pop;
  logic                      gen_open_next;

  assign ph_fill_next = ph_fill + 3'(ph_push) - 3'(ph_pop);
  assign gen_open_next = !clear && (seq_start || (gen_open && !ph_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph_wr <= '0;
      ph_rd <= '0;
      ph_fill <= '0;
      ph_ready <= 1'b0;
    end else if (clear) begin
      ph_wr <= '0;
      ph_rd <= '0;
      ph_fill <= '0;
      ph_ready <= 1'b0;
    end else begin
      if (ph_push) begin
        ph_wr <= ph_wr + 2'd1;
      end
      if (ph_pop) begin
        ph_rd <= ph_rd + 2'd1;
      end
      ph_fill <= ph_fill_next;
      ph_ready <= gen_open_next && ph_fill_next < 3'(PH_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (ph_push) begin
      ph_fifo[ph_wr] <= {ph_q, ph_i};
    end
  end

  // ANTENNA SEQUENCER
  // re_in holds the beat while the four antennas are issued, one a cycle, and dmrs_ready
  // completes the transfer with the last. A beat may not begin in the cycle whose edge raises a
  // write, because its read request would meet that write.
  logic       busy;
  logic [1:0] antenna;
  logic       begin_beat;
  logic       write_edge;
  logic       sym_hop;
  logic       sym_first;
  logic       sym_last;

  assign sym_hop = hopping && 3'(dmrs_sym) >= n_dmrs_h0;
  assign sym_first = dmrs_sym == 2'd0 || (hopping && 3'(dmrs_sym) == n_dmrs_h0);
  assign sym_last = 3'(dmrs_sym) == n_dmrs - 3'd1 || (hopping && 3'(dmrs_sym) == n_dmrs_h0 - 3'd1);

  assign begin_beat = dmrs_valid && ph_fill != 3'd0 && !busy && !write_edge;
  assign ph_pop = begin_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      antenna <= '0;
      dmrs_ready <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      antenna <= '0;
      dmrs_ready <= 1'b0;
    end else begin
      if (begin_beat) begin
        busy <= 1'b1;
        antenna <= 2'd1;
      end else if (busy) begin
        busy <= antenna != 2'd3;
        antenna <= antenna + 2'd1;
      end
      dmrs_ready <= busy && antenna == 2'd2;
    end
  end

  // MULTIPLIER
  typedef struct packed {
    logic [1:0] antenna;
    logic       first;
    logic       hop;
    logic       hop_end;
    logic [1:0] sd;
    logic [7:0] sc;
  } tag_t;

  logic               issue_valid;
  logic               m1_valid;
  logic               m2_valid;
  logic               m3_valid;
  logic               m4_valid;
  logic               m5_valid;
  tag_t               m1_tag;
  tag_t               m2_tag;
  tag_t               m3_tag;
  tag_t               m4_tag;
  tag_t               m5_tag;
  tag_t               issue_tag;
  logic [1:0]         issue_antenna;
  logic signed [15:0] m1_a;             // y I
  logic signed [15:0] m1_b;             // y Q
  logic signed [16:0] m1_sum;           // y I + y Q
  logic signed [15:0] p_c;              // P I
  logic signed [15:0] p_dmc;            // P Q - P I
  logic signed [15:0] p_cpd;            // P I + P Q
  logic signed [24:0] m2_k1h;
  logic signed [24:0] m2_k2h;
  logic signed [24:0] m2_k3h;
  logic signed [25:0] m2_k1l;
  logic signed [25:0] m2_k2l;
  logic signed [25:0] m2_k3l;
  logic signed [31:0] m3_i;
  logic signed [31:0] m3_q;
  logic signed [15:0] m4_i;
  logic signed [15:0] m4_q;
  logic signed [15:0] m5_i;
  logic signed [15:0] m5_q;

  // antenna is back at 0 whenever no beat is in progress, so the beat select needs no begin_beat
  assign issue_antenna = antenna;
  assign issue_valid = begin_beat || busy;

  always_comb begin
    issue_tag.antenna = issue_antenna;
    issue_tag.first = sym_first;
    issue_tag.hop = sym_hop;
    issue_tag.hop_end = sym_last && dmrs_sc == m - 8'd1;
    issue_tag.sd = sym_hop ? sd_h1 : sd_h0;
    issue_tag.sc = dmrs_sc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
      m5_valid <= 1'b0;
    end else begin
      m1_valid <= issue_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
      m5_valid <= m4_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_tag <= issue_tag;
    m2_tag <= m1_tag;
    m3_tag <= m2_tag;
    m4_tag <= m3_tag;
    m5_tag <= m4_tag;
  end

  // Three real products (Gauss): re = c (a+b) - b (c+d), im = c (a+b) + a (d-c). The P
  // operand is split into bytes, so the multiply takes one stage and the sums the next. c+d and
  // d-c fit 16 bits because |P| is 16384.
  logic [31:0]        ph_head;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign ph_head = ph_fifo[ph_rd];
  assign y_i = dmrs_beat[32 * issue_antenna +: 16];
  assign y_q = dmrs_beat[32 * issue_antenna + 16 +: 16];

  always_ff @(posedge clk) begin
    m1_a <= y_i;
    m1_b <= y_q;
    m1_sum <= 17'(y_i) + 17'(y_q);
    if (begin_beat) begin
      p_c <= ph_head[15:0];
      p_dmc <= ph_head[31:16] - ph_head[15:0];
      p_cpd <= ph_head[15:0] + ph_head[31:16];
    end
  end

  always_ff @(posedge clk) begin
    m2_k1h <= m1_sum * $signed(p_c[15:8]);
    m2_k2h <= m1_a * $signed(p_dmc[15:8]);
    m2_k3h <= m1_b * $signed(p_cpd[15:8]);
    m2_k1l <= m1_sum * $signed({1'b0, p_c[7:0]});
    m2_k2l <= m1_a * $signed({1'b0, p_dmc[7:0]});
    m2_k3l <= m1_b * $signed({1'b0, p_cpd[7:0]});
  end

  always_ff @(posedge clk) begin
    m3_i <= (32'(m2_k1h) <<< 8) - (32'(m2_k3h) <<< 8) + 32'(m2_k1l) - 32'(m2_k3l);
    m3_q <= (32'(m2_k1h) <<< 8) + (32'(m2_k2h) <<< 8) + 32'(m2_k1l) + 32'(m2_k2l);
  end

  // ROUNDING
  // rnd(x, s) = (x >> s) + r, where r is set when the dropped part exceeds one half, or equals
  // it and x >= 0. This saves the wide adder of the textbook form.
  function automatic logic signed [15:0] round_sat(input logic signed [31:0] x, input logic [1:0] sd);
    logic signed [17:0] kept;
    logic               half;
    logic               rest;
    logic signed [17:0] rounded;
    logic               in_range;
    kept = sd[1] ? 18'($signed(x[31:16])) : (sd[0] ? 18'($signed(x[31:15])) : x[31:14]);
    half = sd[1] ? x[15] : (sd[0] ? x[14] : x[13]);
    rest = sd[1] ? |x[14:0] : (sd[0] ? |x[13:0] : |x[12:0]);
    rounded = kept + 18'(half && (rest || !x[31]));
    in_range = rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111;
    return in_range ? rounded[15:0] : {rounded[17], {15{!rounded[17]}}};
  endfunction

  always_ff @(posedge clk) begin
    m4_i <= round_sat(m3_i, m3_tag.sd);
    m4_q <= round_sat(m3_q, m3_tag.sd);
    m5_i <= m4_i;
    m5_q <= m4_q;
  end

  // ACCUMULATE
  // The read word is registered as it arrives with antenna 0 in stage 4. Antenna 0 adds it a
  // cycle later; the other three slots are copied into the word in the same cycle and updated
  // in place by the following antennas.
  logic [3:0][31:0] word;
  logic [127:0]     old_word;
  logic [31:0]      old_slot;
  logic [31:0]      new_slot;

  function automatic logic [15:0] add_sat(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b));
    return (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{!sum[16]}}};
  endfunction

  // Only antenna 0 in stage 5 reads old_word, so it loads every cycle. The slot to update is
  // picked a cycle early: antenna 1 finds its slot in old_word, because antenna 0 copies it into
  // the word in that same cycle.
  always_ff @(posedge clk) begin
    old_word <= m4_tag.hop ? est1_rdata : est0_rdata;
    case (m4_tag.antenna)
      2'd0: old_slot <= m4_tag.hop ? est1_rdata[31:0] : est0_rdata[31:0];
      2'd1: old_slot <= old_word[63:32];
      default: old_slot <= word[m4_tag.antenna];
    endcase
  end

  always_comb begin
    if (m5_tag.first) begin
      new_slot = {m5_q, m5_i};
    end else begin
      new_slot = {add_sat(old_slot[31:16], m5_q), add_sat(old_slot[15:0], m5_i)};
    end
  end

  always_ff @(posedge clk) begin
    if (m5_valid) begin
      if (m5_tag.antenna == 2'd0) begin
        word[3:1] <= old_word[127:32];
      end
      word[m5_tag.antenna] <= new_slot;
    end
  end

  // MEMORY REQUESTS
  // One request register per memory: a read when a beat begins, unless it is the hop's first
  // DMRS symbol, and the write when antenna 3 completes the word.
  logic       write_hop;
  logic [1:0] req_en;
  logic [1:0] req_we;
  logic [7:0] req_addr0;
  logic [7:0] req_addr1;
  logic       read_hop;

  // The write edge is decoded a cycle early, because begin_beat waits on it.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_edge <= 1'b0;
    end else begin
      write_edge <= m4_valid && m4_tag.antenna == 2'd3;
    end
  end

  assign write_hop = m5_tag.hop;
  assign read_hop = sym_hop;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      req_en <= '0;
      req_we <= '0;
      req_addr0 <= '0;
      req_addr1 <= '0;
      hop_done <= 1'b0;
      hop_done_idx <= 1'b0;
    end else begin
      req_en[0] <= (write_edge && !write_hop) || (begin_beat && !sym_first && !read_hop);
      req_en[1] <= (write_edge && write_hop) || (begin_beat && !sym_first && read_hop);
      req_we[0] <= write_edge && !write_hop;
      req_we[1] <= write_edge && write_hop;
      if (write_edge && !write_hop) begin
        req_addr0 <= m5_tag.sc;
      end else if (begin_beat && !sym_first && !read_hop) begin
        req_addr0 <= dmrs_sc;
      end else begin
        req_addr0 <= '0;
      end
      if (write_edge && write_hop) begin
        req_addr1 <= m5_tag.sc;
      end else if (begin_beat && !sym_first && read_hop) begin
        req_addr1 <= dmrs_sc;
      end else begin
        req_addr1 <= '0;
      end
      hop_done <= write_edge && m5_tag.hop_end;
      hop_done_idx <= write_edge && m5_tag.hop_end && write_hop;
    end
  end

  // Idle bundles are all zero because the top ORs every requester of a memory.
  always_comb begin
    est0_req.en = req_en[0];
    est0_req.we = req_we[0];
    est0_req.addr = req_addr0;
    est0_req.wdata = req_we[0] ? word : '0;
    est1_req.en = req_en[1];
    est1_req.we = req_we[1];
    est1_req.addr = req_addr1;
    est1_req.wdata = req_we[1] ? word : '0;
  end

  // CHECKS
  logic [7:0] pop_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pop_count <= '0;
    end else if (ph_pop) begin
      pop_count <= (pop_count == m - 8'd1) ? 8'd0 : pop_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ph_push && ph_fill == 3'(PH_DEPTH) && !ph_pop));
      assert (!(dmrs_ready && !dmrs_valid));
      assert (!(begin_beat && dmrs_sc != pop_count));
      assert (busy || antenna == 2'd0);
      assert (write_edge == (m5_valid && m5_tag.antenna == 2'd3));
      assert (!m5_valid || m5_tag.first || old_slot == ((m5_tag.antenna == 2'd0) ? old_word[31:0] : word[m5_tag.antenna]));
    end
  end

endmodule
