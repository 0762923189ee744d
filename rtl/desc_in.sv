// Descriptor intake: decode, legality check and a two-entry allocation queue.
module desc_in (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              desc_tvalid,
  input  logic [63:0]       desc_tdata,
  output logic              desc_tready,
  input  pucch_pkg::cfg_t   cfg_shadow,
  input  logic              cfg_valid,
  output logic              alloc_valid,
  input  logic              alloc_ready,
  output pucch_pkg::alloc_t alloc
);

  import pucch_pkg::*;
  import seq_tables_pkg::*;

  // INPUT REGISTERS
  logic        ready_q;
  logic        in_valid;
  logic [39:0] in_word;                 // reserved bits 63:40 are not kept
  cfg_t        in_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= desc_tvalid && ready_q;
    end
  end

  // The shadow is sampled in the acceptance cycle, so the allocation binds that value.
  always_ff @(posedge clk) begin
    in_word <= desc_tdata[39:0];
    in_cfg <= cfg_shadow;
  end

  assign desc_tready = ready_q;

  // FIELD DECODE
  logic [4:0]  word_prb;
  logic [3:0]  word_symb;
  logic        word_format4;
  logic        word_sf4;
  logic [1:0]  word_cover;
  logic        word_hop;
  logic        word_add;
  logic [4:0]  word_u;
  logic [5:0]  shape;                   // DMRS table index
  logic [2:0]  shape_dmrs;
  logic [2:0]  shape_dmrs_h0;
  logic [3:0]  shape_hop1;

  assign word_prb = in_word[4:0];
  assign word_format4 = in_word[5];
  assign word_sf4 = in_word[6];
  assign word_cover = in_word[8:7];
  assign word_symb = in_word[12:9];
  assign word_hop = in_word[13];
  assign word_add = in_word[14];
  assign word_u = in_word[19:15];
  assign shape = {word_symb, word_add, word_hop};
  assign shape_dmrs = DMRS_COUNT[shape * 6 +: 3];
  assign shape_dmrs_h0 = DMRS_COUNT[shape * 6 + 3 +: 3];
  assign shape_hop1 = word_hop ? {1'b0, word_symb[3:1]} : word_symb;

  logic   dec_valid;
  logic   dec_bad;
  alloc_t dec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec_bad <= !PRB_LEGAL[word_prb]
        || (word_format4 && word_prb != 5'd1)
        || (word_format4 && !word_sf4 && word_cover[1])
        || word_symb < 4'd4
        || word_symb > 4'd14
        || word_u > 5'd29;
    dec.illegal <= 1'b0;
    dec.n_prb <= word_prb;
    dec.m <= {word_prb, 3'b000} + {1'b0, word_prb, 2'b00};
    dec.len_idx <= PRB_LEN_IDX[word_prb * 4 +: 4];
    dec.format4 <= word_format4;
    dec.cf <= word_format4 ? (word_sf4 ? 3'd4 : 3'd2) : 3'd1;
    dec.cover_idx <= word_cover;
    dec.n_symb <= word_symb;
    dec.hop <= word_hop;
    dec.add_dmrs <= word_add;
    dec.u <= word_u;
    dec.v <= in_word[20];
    dec.cs <= in_word[39:24];
    dec.dmrs_mask <= DMRS_MASK[shape * 14 +: 14];
    dec.hop1_start <= shape_hop1;
    dec.n_dmrs <= shape_dmrs;
    dec.n_dmrs_h0 <= shape_dmrs_h0;
    dec.n_dmrs_h1 <= shape_dmrs - shape_dmrs_h0;
    dec.n_data_h0 <= shape_hop1 - 4'(shape_dmrs_h0);
    dec.n_data_h1 <= word_symb - shape_hop1 - 4'(shape_dmrs - shape_dmrs_h0);
    dec.cfg <= in_cfg;
  end

  // CYCLIC SHIFTS
  logic [3:0] shift_used;
  alloc_t     entry;

  // cyclic shifts of DMRS symbols that the allocation does not have are ignored
  for (genvar k = 0; k < 4; k++) begin : g_shift
    assign shift_used[k] = 3'(k) < dec.n_dmrs && dec.cs[k] > 4'd11;
  end

  always_comb begin
    entry = dec;
    entry.illegal = dec_bad || (|shift_used);
    entry.m[1:0] = 2'b00;
  end

  // ALLOCATION QUEUE
  logic   head_valid;
  logic   tail_valid;
  alloc_t head;
  alloc_t tail;
  logic   pop;
  logic   push;

  assign pop = head_valid && alloc_ready;
  assign push = dec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid || (head_valid && !pop) || push;
      tail_valid <= (tail_valid && !pop) || (push && head_valid && !pop) || (push && tail_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push && (!head_valid || (pop && !tail_valid))) begin
      head <= entry;
    end else if (pop) begin
      head <= tail;
    end
    if (push && head_valid && (tail_valid || !pop)) begin
      tail <= entry;
    end
  end

  assign alloc_valid = head_valid;
  // M is 12 times the PRB count. Its low bits are given as constants, because synthesis removes
  // the unreset flops that hold them and simulation would start those at random.
  always_comb begin
    alloc = head;
    alloc.m[1:0] = 2'b00;
  end

  // READY
  // Descriptors in the input and decode registers already own a queue place. ready_q stands in
  // for a transfer in this cycle, so that no port input reaches the ready register.
  logic [2:0] owned_next;

  assign owned_next = 3'(ready_q) + 3'(in_valid) + 3'(head_valid) + 3'(tail_valid) + 3'(dec_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_valid && owned_next <= 3'd1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && head_valid && tail_valid && !pop));
    end
  end

endmodule
