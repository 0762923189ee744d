// Despreader that reads a data symbol from a pass memory, removes the format 4 cover and rounds to 16 bits.
module despreader (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  pass_sel,
  input  pucch_pkg::alloc_t     alloc,
  output logic                  sym_done,
  output logic [1:0]            pass_hold,
  output pucch_pkg::mem64_req_t pass0_req,
  output pucch_pkg::mem64_req_t pass1_req,
  input  logic [63:0]           pass0_rdata,
  input  logic [63:0]           pass1_rdata,
  input  logic                  fin_req,
  input  logic [1:0]            fin_user,
  input  logic [31:0]           fin_data,
  output logic                  fin_done,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [31:0]           out_data,
  output logic [1:0]            out_user,
  output logic                  out_last
);

  import pucch_pkg::*;
  import despreader_cover_pkg::*;

  localparam int DEPTH = 8;        // covers the seven-cycle credit loop at one beat a cycle
  localparam int READ_LATENCY = 3;

  // SYMBOL PARAMETERS
  logic       sel;
  logic [1:0] cover_shift;         // log2 of the cover length
  logic [7:0] group_count;         // M / cover length
  logic [7:0] cover_turns;         // conj(w) as quarter turns, two bits per element

  // READ SEQUENCER
  logic       reading;
  logic [1:0] elem;                // cover element i
  logic [7:0] group;               // output index j
  logic [7:0] addr;                // i * Q + j
  logic       credit_ok;
  logic       issue;
  logic       elem_last;
  logic       group_last;
  logic [3:0] credits;

  // FINAL BEAT
  logic        fin_pending;
  logic        fin_issued;
  logic [1:0]  fin_user_q;
  logic [31:0] fin_data_q;
  logic        fin_issue;

  // REQUEST AND TAG PIPELINE
  logic [7:0]              req_addr;
  logic [READ_LATENCY:0]   tag_read;
  logic [READ_LATENCY:0]   tag_fin;
  logic [READ_LATENCY:0]   tag_first;
  logic [READ_LATENCY:0]   tag_last;
  logic [READ_LATENCY:0]   tag_sym_end;
  logic [READ_LATENCY:0][1:0] tag_turn;

  always_ff @(posedge clk) begin
    if (start) begin
      sel <= pass_sel;
      if (!alloc.format4) begin
        cover_shift <= 2'd0;
        group_count <= alloc.m;
        cover_turns <= 8'h00;
      end else if (alloc.cf[2]) begin
        cover_shift <= 2'd2;
        group_count <= alloc.m >> 2;
        cover_turns <= conj_turns(COVER_4[8 * alloc.cover_idx +: 8]);
      end else begin
        cover_shift <= 2'd1;
        group_count <= alloc.m >> 1;
        cover_turns <= conj_turns(COVER_2[8 * alloc.cover_idx[0] +: 8]);
      end
    end
  end

  function automatic logic [7:0] conj_turns(input logic [7:0] turns);
    logic [7:0] result;
    for (int i = 0; i < 4; i++) begin
      result[2*i +: 2] = 2'd0 - turns[2*i +: 2];
    end
    return result;
  endfunction

  // READ ORDER
  // Format 4 reads the cf points of one output back to back (j, Q + j, 2Q + j, ...) so that one
  // accumulator suffices. The memory is held for the whole symbol, so the order is not visible.
  assign elem_last = (elem == ((2'd1 << cover_shift) - 2'd1));
  assign group_last = (group == group_count - 8'd1);
  assign credit_ok = (credits < 4'(DEPTH));
  assign issue = reading && (elem != 2'd0 || credit_ok);
  assign fin_issue = fin_pending && !fin_issued && !reading && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      elem <= 2'd0;
      group <= 8'd0;
      addr <= 8'd0;
    end else if (start) begin
      reading <= 1'b1;
      elem <= 2'd0;
      group <= 8'd0;
      addr <= 8'd0;
    end else if (issue) begin
      if (!elem_last) begin
        elem <= elem + 2'd1;
        addr <= addr + group_count;
      end else begin
        elem <= 2'd0;
        group <= group + 8'd1;
        addr <= group + 8'd1;
        if (group_last) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // CREDITS
  // One credit per output beat, taken when its first read is issued and returned when the beat
  // leaves, so the queue below can never overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd0;
    end else begin
      credits <= credits + 4'((issue && elem == 2'd0) || fin_issue) - 4'(out_valid && out_ready);
    end
  end

  // FINAL REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_pending <= 1'b0;
      fin_issued <= 1'b0;
    end else if (fin_req) begin
      fin_pending <= 1'b1;
      fin_issued <= 1'b0;
    end else if (fin_done) begin
      fin_pending <= 1'b0;
      fin_issued <= 1'b0;
    end else if (fin_issue) begin
      fin_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_req) begin
      fin_user_q <= fin_user;
      fin_data_q <= fin_data;
    end
  end

  // MEMORY REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_addr <= 8'd0;
    end else begin
      req_addr <= issue ? addr : 8'd0;
    end
  end

  always_comb begin
    pass0_req = '0;
    pass1_req = '0;
    pass0_req.en = tag_read[0] && !sel;
    pass0_req.addr = sel ? 8'd0 : req_addr;
    pass1_req.en = tag_read[0] && sel;
    pass1_req.addr = sel ? req_addr : 8'd0;
  end

  // Tags travel beside the request, so stage READ_LATENCY meets the read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read <= '0;
      tag_fin <= '0;
    end else begin
      tag_read <= {tag_read[READ_LATENCY-1:0], issue};
      tag_fin <= {tag_fin[READ_LATENCY-1:0], fin_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[READ_LATENCY-1:0], elem == 2'd0};
    tag_last <= {tag_last[READ_LATENCY-1:0], elem_last};
    tag_sym_end <= {tag_sym_end[READ_LATENCY-1:0], elem_last && group_last};
    tag_turn <= {tag_turn[READ_LATENCY-1:0], cover_turns[2*elem +: 2]};
  end

  // HOLD AND SYMBOL DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_hold <= 2'b00;
      sym_done <= 1'b0;
    end else begin
      sym_done <= tag_read[READ_LATENCY] && tag_sym_end[READ_LATENCY];
      if (start) begin
        pass_hold <= pass_sel ? 2'b10 : 2'b01;
      end else if (tag_read[READ_LATENCY] && tag_sym_end[READ_LATENCY]) begin
        pass_hold <= 2'b00;
      end
    end
  end

  // CAPTURE
  logic               cap_valid;
  logic               cap_fin;
  logic               cap_first;
  logic               cap_last;
  logic [1:0]         cap_turn;
  logic signed [17:0] cap_i;
  logic signed [17:0] cap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_fin <= 1'b0;
    end else begin
      cap_valid <= tag_read[READ_LATENCY];
      cap_fin <= tag_fin[READ_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    cap_first <= tag_first[READ_LATENCY];
    cap_last <= tag_last[READ_LATENCY];
    cap_turn <= tag_turn[READ_LATENCY];
    cap_i <= sel ? pass1_rdata[17:0] : pass0_rdata[17:0];
    cap_q <= sel ? pass1_rdata[35:18] : pass0_rdata[35:18];
  end

  // COVER AND ACCUMULATE
  logic signed [20:0] term_i;
  logic signed [20:0] term_q;
  logic signed [20:0] acc_i;
  logic signed [20:0] acc_q;
  logic               acc_valid;
  logic               acc_fin;

  always_comb begin
    case (cap_turn)
      2'd0: begin
        term_i = 21'(cap_i);
        term_q = 21'(cap_q);
      end
      2'd1: begin
        term_i = -21'(cap_q);
        term_q = 21'(cap_i);
      end
      2'd2: begin
        term_i = -21'(cap_i);
        term_q = -21'(cap_q);
      end
      default: begin
        term_i = 21'(cap_q);
        term_q = -21'(cap_i);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_fin <= 1'b0;
    end else begin
      acc_valid <= cap_valid && cap_last;
      acc_fin <= cap_fin;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      acc_i <= (cap_first ? 21'sd0 : acc_i) + term_i;
      acc_q <= (cap_first ? 21'sd0 : acc_q) + term_q;
    end
  end

  // ROUND AND SATURATE
  logic [31:0] beat_data;
  logic [1:0]  beat_user;
  logic        beat_last;
  logic        push;

  // The sum of cf points is at least -cf 2^17, so only the positive limit can be reached.
  function automatic logic [15:0] round_sat16(input logic signed [20:0] value, input logic [1:0] cover_bits);
    logic signed [21:0] biased;
    logic signed [21:0] shifted;
    biased = 22'(value) + (22'sd2 <<< cover_bits) - 22'(value < 0);
    shifted = biased >>> (3'd2 + 3'(cover_bits));
    return (shifted > 22'sd32767) ? 16'h7fff : shifted[15:0];
  endfunction

  assign push = acc_valid || acc_fin;
  assign beat_data = acc_fin ? fin_data_q : {round_sat16(acc_q, cover_shift), round_sat16(acc_i, cover_shift)};
  assign beat_user = acc_fin ? fin_user_q : TUSER_SYMBOL;
  assign beat_last = acc_fin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_done <= 1'b0;
    end else begin
      fin_done <= acc_fin;
    end
  end

  // OUTPUT QUEUE
  // Entry 0 is the head and drives the outputs directly, so they come from registers.
  logic [DEPTH-1:0]       queue_valid;
  logic [DEPTH-1:0][34:0] queue_entry;
  logic [DEPTH:0]         valid_above;
  logic [DEPTH:0]         valid_below;
  logic [DEPTH:0][34:0]   entry_above;
  logic                   pop;

  assign pop = out_valid && out_ready;
  assign out_valid = queue_valid[0];
  assign out_data = queue_entry[0][31:0];
  assign out_user = queue_entry[0][33:32];
  assign out_last = queue_entry[0][34];
  assign valid_above = {1'b0, queue_valid};
  assign valid_below = {queue_valid, 1'b1};
  assign entry_above = {35'd0, queue_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (pop) begin
      queue_valid <= valid_above[DEPTH:1] | ({DEPTH{push}} & queue_valid);
    end else if (push) begin
      queue_valid <= queue_valid | valid_below[DEPTH-1:0];
    end
  end

  // a push lands on the first free entry, counted after the pop
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop && push && queue_valid[k] && !valid_above[k+1]) begin
        queue_entry[k] <= {beat_last, beat_user, beat_data};
      end else if (pop) begin
        queue_entry[k] <= entry_above[k+1];
      end else if (push && !queue_valid[k] && valid_below[k]) begin
        queue_entry[k] <= {beat_last, beat_user, beat_data};
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!start || (!reading && !fin_pending && pass_hold == 2'b00));
      assert (!fin_req || !fin_pending);
      assert (!push || !queue_valid[DEPTH-1] || pop);
    end
  end

endmodule
