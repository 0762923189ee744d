// RE stream intake: beat counting, framing checks and routing to dmrs_est and the data memories.
module re_in (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   re_tvalid,
  input  logic [127:0]           re_tdata,
  input  logic                   re_tlast,
  output logic                   re_tready,
  input  logic                   start,
  input  pucch_pkg::alloc_t      alloc,
  output logic                   dmrs_valid,
  input  logic                   dmrs_ready,
  output logic [127:0]           dmrs_beat,
  output logic [1:0]             dmrs_sym,
  output logic [7:0]             dmrs_sc,
  input  logic [1:0]             data_buf_free,
  output pucch_pkg::mem128_req_t data0_req,
  output pucch_pkg::mem128_req_t data1_req,
  output logic                   data_sym_done,
  output logic                   data_sym_buf,
  output logic                   data_sym_hop,
  output logic                   in_done,
  output logic [1:0]             in_status
);

  import pucch_pkg::*;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_EARLY = 2'd1;
  localparam logic [1:0] STATUS_LATE = 2'd2;
  localparam logic [1:0] STATUS_DISCARD = 2'd3;

  typedef enum logic [1:0] {
    BEAT_DROP = 2'd0,
    BEAT_DMRS = 2'd1,
    BEAT_DATA = 2'd2
  } beat_kind_e;

  typedef struct packed {
    beat_kind_e kind;
    logic       done;                   // allocation ends with this beat
    logic [1:0] status;
    logic       sym_first;
    logic       sym_end;
    logic [1:0] dmrs_sym;
    logic       buffer;
    logic       hop;
    logic [7:0] sc;
  } tag_t;

  // ALLOCATION
  logic [7:2] m_upper;
  logic [7:0] m;
  logic [2:0] n_dmrs;
  logic [3:0] n_data_h0;
  logic [3:0] n_data;

  // M is a multiple of 4, so its low bits are tied off instead of held in unreset flops that
  // synthesis would turn into constants while simulation starts them at random.
  assign m = {m_upper, 2'b00};

  always_ff @(posedge clk) begin
    if (start) begin
      m_upper <= alloc.m[7:2];
      n_dmrs <= alloc.n_dmrs;
      n_data_h0 <= alloc.n_data_h0;
      n_data <= alloc.n_data_h0 + alloc.n_data_h1;
    end
  end

  // INPUT REGISTERS
  // The allocation closes at the port on the re_tlast transfer, so that no beat of the next
  // allocation is taken before its start.
  logic         ready_q;
  logic         active;
  logic         active_next;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;

  assign active_next = start || (active && !(re_tvalid && ready_q && re_tlast));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      active <= active_next;
      in_valid <= re_tvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= re_tdata;
    in_last <= re_tlast;
  end

  assign re_tready = ready_q;

  // BEAT COUNTERS
  logic       discard;
  logic       late;
  logic       in_dmrs;
  logic [3:0] sym;
  logic [7:0] sc;
  logic       sc_end;
  logic       dmrs_end;
  logic       alloc_end;
  tag_t       in_tag;

  assign sc_end = sc == m - 8'd1;
  assign dmrs_end = in_dmrs && sc_end && 3'(sym) == n_dmrs - 3'd1;
  assign alloc_end = !in_dmrs && sc_end && sym == n_data - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
      late <= 1'b0;
      in_dmrs <= 1'b0;
      sym <= '0;
      sc <= '0;
    end else if (start) begin
      discard <= alloc.illegal;
      late <= 1'b0;
      in_dmrs <= 1'b1;
      sym <= '0;
      sc <= '0;
    end else if (in_valid && !discard && !late) begin
      late <= alloc_end && !in_last;
      sc <= sc_end ? 8'd0 : sc + 8'd1;
      if (dmrs_end) begin
        in_dmrs <= 1'b0;
        sym <= '0;
      end else if (sc_end) begin
        sym <= sym + 4'd1;
      end
    end
  end

  // An early re_tlast drops its own beat. A data beat that completes its symbol is kept.
  always_comb begin
    in_tag.kind = BEAT_DROP;
    in_tag.done = in_last;
    in_tag.status = STATUS_EARLY;
    in_tag.sym_first = sc == 8'd0;
    in_tag.sym_end = sc_end;
    in_tag.dmrs_sym = sym[1:0];
    in_tag.buffer = sym[0];
    in_tag.hop = sym >= n_data_h0;
    in_tag.sc = sc;
    if (discard) begin
      in_tag.status = STATUS_DISCARD;
    end else if (late) begin
      in_tag.status = STATUS_LATE;
    end else if (in_dmrs) begin
      if (!in_last) begin
        in_tag.kind = BEAT_DMRS;
      end
    end else if (sc_end || !in_last) begin
      in_tag.kind = BEAT_DATA;
      in_tag.status = alloc_end ? STATUS_OK : STATUS_EARLY;
    end
  end

  // SKID FIFO
  // Two entries behind the input register. The head is the input register itself when the
  // FIFO is empty.
  logic [1:0]   fill;
  tag_t         fifo_tag [2];
  logic [127:0] fifo_data [2];
  logic         head_valid;
  tag_t         head_tag;
  logic [127:0] head_data;
  logic         take;

  assign head_valid = fill != 2'd0 || in_valid;
  assign head_tag = (fill == 2'd0) ? in_tag : fifo_tag[0];
  assign head_data = (fill == 2'd0) ? in_data : fifo_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + 2'(in_valid) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take && fill == 2'd2) begin
      fifo_tag[0] <= fifo_tag[1];
      fifo_data[0] <= fifo_data[1];
    end else if (in_valid && (fill == 2'd0 || (fill == 2'd1 && take))) begin
      fifo_tag[0] <= in_tag;
      fifo_data[0] <= in_data;
    end
    if (in_valid && (fill == 2'd2 || (fill == 2'd1 && !take))) begin
      fifo_tag[1] <= in_tag;
      fifo_data[1] <= in_data;
    end
  end

  // READY
  // ready_q stands in for a transfer in this cycle, so that only re_tlast and re_tvalid reach
  // the ready register from the port.
  logic [1:0] fill_next;

  assign fill_next = fill + 2'(in_valid) - 2'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= active_next && 3'(fill_next) + 3'(ready_q) <= 3'd1;
    end
  end

  // ROUTING
  // A buffer is taken at the first beat of a symbol. After a symbol is reported, the buffer
  // stays locked until data_buf_free has been seen low once. DMRS and data beats share the
  // output register, so a data beat waits until the last DMRS beat has been accepted.
  logic         out_free;
  logic [1:0]   locked;
  logic         buffer_open;
  logic [127:0] out_data;
  logic [7:0]   out_sc;

  assign out_free = !dmrs_valid || dmrs_ready;
  assign buffer_open = data_buf_free[head_tag.buffer] && !locked[head_tag.buffer];

  always_comb begin
    take = 1'b0;
    if (head_valid) begin
      case (head_tag.kind)
        BEAT_DMRS: take = out_free;
        BEAT_DATA: take = out_free && (!head_tag.sym_first || buffer_open);
        default: take = !head_tag.done || !dmrs_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_valid <= 1'b0;
    end else if (take && head_tag.kind == BEAT_DMRS) begin
      dmrs_valid <= 1'b1;
    end else if (dmrs_ready) begin
      dmrs_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && head_tag.kind != BEAT_DROP) begin
      out_data <= head_data;
      out_sc <= head_tag.sc;
      dmrs_sym <= head_tag.dmrs_sym;
    end
  end

  assign dmrs_beat = out_data;
  assign dmrs_sc = out_sc;

  // DATA WRITES
  logic       write;
  logic [1:0] write_en;

  assign write = take && head_tag.kind == BEAT_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= '0;
      locked <= '0;
      data_sym_done <= 1'b0;
      data_sym_buf <= 1'b0;
      data_sym_hop <= 1'b0;
      in_done <= 1'b0;
      in_status <= '0;
    end else begin
      write_en[0] <= write && !head_tag.buffer;
      write_en[1] <= write && head_tag.buffer;
      for (int b = 0; b < 2; b++) begin
        if (write && head_tag.sym_end && head_tag.buffer == 1'(b)) begin
          locked[b] <= 1'b1;
        end else if (!data_buf_free[b]) begin
          locked[b] <= 1'b0;
        end
      end
      data_sym_done <= write && head_tag.sym_end;
      data_sym_buf <= write && head_tag.sym_end && head_tag.buffer;
      data_sym_hop <= write && head_tag.sym_end && head_tag.hop;
      in_done <= take && head_tag.done;
      in_status <= (take && head_tag.done) ? head_tag.status : 2'd0;
    end
  end

  // Idle bundles are all zero because the top ORs every requester of a memory.
  always_comb begin
    data0_req.en = write_en[0];
    data0_req.we = write_en[0];
    data0_req.addr = write_en[0] ? out_sc : '0;
    data0_req.wdata = write_en[0] ? out_data : '0;
    data1_req.en = write_en[1];
    data1_req.we = write_en[1];
    data1_req.addr = write_en[1] ? out_sc : '0;
    data1_req.wdata = write_en[1] ? out_data : '0;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && fill == 2'd2 && !take));
      assert (!(start && (active || head_valid)));
    end
  end

endmodule
