// Transform pass scheduler: job and pass sequencing, addresses, register-file allocation and hazard check.
module xform_ctrl
  import pucch_pkg::*;
  import twiddle_pkg::*;
#(
  parameter int NUM_ROTATORS = 2,
  parameter int TAG_W = 14
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // jobs
  input  logic                              job_valid,
  output logic                              job_ready,
  input  xform_job_t                        job,
  output logic                              job_done,
  output logic                              job_result_pass,

  // memories
  output mem128_req_t                       est0_req,
  output mem128_req_t                       est1_req,
  input  logic [127:0]                      est0_rdata,
  input  logic [127:0]                      est1_rdata,
  output mem128_req_t                       data0_req,
  output mem128_req_t                       data1_req,
  input  logic [127:0]                      data0_rdata,
  input  logic [127:0]                      data1_rdata,
  output mem64_req_t                        pass0_req,
  output mem64_req_t                        pass1_req,
  input  logic [63:0]                       pass0_rdata,
  input  logic [63:0]                       pass1_rdata,
  input  logic [1:0]                        pass_hold,

  output logic                              snoop_valid,
  output logic [7:0]                        snoop_addr,
  output logic [17:0]                       snoop_i,
  output logic [17:0]                       snoop_q,

  // register file
  output logic [2:0]                        rf_we,
  output logic [2:0][4:0]                   rf_waddr,
  output logic [35:0]                       rf_load_data,
  output logic [5:0]                        rf_re,
  output logic [5:0][4:0]                   rf_raddr,
  input  logic [35:0]                       rf_store_data,
  input  logic [35:0]                       lane_out_data,   // last lane's write-port data

  // lanes
  output logic [NUM_ROTATORS-1:0]           lane_load,
  output logic [NUM_ROTATORS-1:0]           lane_load_late,
  output logic [2:0]                        lane_radix,
  output logic                              lane_shift2,
  output logic                              lane_dft,
  output logic [12:0]                       lane_step,
  output logic [TAG_W-1:0]                  lane_tag,
  input  logic [NUM_ROTATORS-1:0]           main_tag_valid,
  input  logic [NUM_ROTATORS-1:0][2:0]      main_k,
  input  logic [NUM_ROTATORS-1:0][TAG_W-1:0] main_tag,
  input  logic [NUM_ROTATORS-1:0]           zero_tag_valid,
  input  logic [NUM_ROTATORS-1:0][TAG_W-1:0] zero_tag
);

  localparam int ENTRIES = 20;
  localparam int LANES = NUM_ROTATORS;
  localparam int QW = 5;                    // queue pointer width, 32 slots
  localparam int LAND_DEPTH = 6;            // loads between request and entry

  // Lane tag: {B group, to the store, table bank, m2, store base}
  localparam int T_BASE = 0;
  localparam int T_M2 = 8;
  localparam int T_BANK = 11;
  localparam int T_STORE = 12;
  localparam int T_B = 13;

  // JOB STATE
  typedef enum logic [1:0] {
    S_IDLE,
    S_SETUP,
    S_RUN,
    S_NEXT
  } state_e;

  state_e state;
  xform_kind_e kind;
  logic [3:0] len_idx;
  logic [7:0] length;
  logic pass_index;
  logic pass_last;
  logic est_hop;
  logic [1:0] antenna;
  logic data_buf;
  logic [7:0] keep_low;                     // window: taps below this are kept
  logic [7:0] keep_high;                    // and taps from this one on
  logic first_dst;                          // pass memory written by the first pass
  logic job_src_pass;
  logic src_is_est;
  logic src_is_data;
  logic src_pass;
  logic dst_is_est;
  logic dst_pass;
  logic window;
  logic direct;                             // stage B writes the pass memory without the file
  logic started;
  logic pass_done;
  logic [4:0] row;

  assign row = {len_idx, pass_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      job_ready <= 1'b0;
      job_done <= 1'b0;
      job_result_pass <= 1'b0;
      pass_index <= 1'b0;
    end else begin
      job_done <= 1'b0;
      case (state)
        S_IDLE: begin
          job_ready <= 1'b1;
          if (job_valid && job_ready) begin
            job_ready <= 1'b0;
            pass_index <= 1'b0;
            state <= S_SETUP;
          end
        end
        S_SETUP: begin
          state <= S_RUN;
        end
        S_RUN: begin
          if (pass_done) begin
            state <= S_NEXT;
          end
        end
        default: begin
          if (pass_last) begin
            job_done <= 1'b1;
            job_result_pass <= dst_pass;
            job_ready <= 1'b1;
            state <= S_IDLE;
          end else begin
            pass_index <= 1'b1;
            state <= S_SETUP;
          end
        end
      endcase
    end
  end

  // The first pass avoids a pass memory that the despreader holds or that holds a result for it.
  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      kind <= job.kind;
      len_idx <= job.len_idx;
      length <= job.m;
      est_hop <= job.hop;
      antenna <= job.antenna;
      data_buf <= job.data_buf;
      keep_low <= job.win_len - job.win_pre;
      keep_high <= job.m - job.win_pre;
      if (job.kind == XF_DFT_BACK) begin
        first_dst <= !job.src_pass;
      end else begin
        first_dst <= pass_hold[0];
      end
      job_src_pass <= job.src_pass;
    end
  end

  // PASS PARAMETERS
  logic [2:0] radix_a;
  logic [2:0] radix_b;
  logic fused;
  logic [5:0] block_count;
  logic [7:0] pitch;
  logic [7:0] stride_a;
  logic [7:0] stride_b;
  logic [12:0] tw_block_a;
  logic [12:0] tw_group_a;
  logic [12:0] tw_block_b;
  logic final_pass;
  logic [7:0] store_a;
  logic [7:0] store_b;
  logic [2:0] rev_inner;
  logic [2:0] rev_step;
  logic shift2_a;
  logic shift2_b;
  logic dft;
  logic [2:0] align;

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      radix_a <= XF_RADIX_A[row];
      radix_b <= XF_RADIX_B[row];
      fused <= XF_RADIX_B[row] != 3'd1;
      block_count <= XF_COUNT[row];
      pitch <= XF_PITCH[row];
      stride_a <= XF_STRIDE_A[row];
      stride_b <= XF_STRIDE_B[row];
      tw_block_a <= XF_TW_BLOCK_A[row];
      tw_group_a <= XF_TW_GROUP_A[row];
      tw_block_b <= XF_TW_BLOCK_B[row];
      final_pass <= XF_FINAL[row];
      store_a <= XF_STORE_A[row];
      store_b <= XF_STORE_B[row];
      rev_inner <= XF_REV_INNER[row];
      rev_step <= XF_REV_STEP[row];
      shift2_a <= kind == XF_TIME_IDFT && XF_RADIX_A[row] != 3'd2;
      shift2_b <= kind == XF_TIME_IDFT && XF_RADIX_B[row] != 3'd2;
      dft <= kind == XF_DFT_BACK;
      align <= XF_ALIGN[len_idx];
      pass_last <= XF_PASSES[len_idx] == 2'(pass_index) + 2'd1;
      // first pass from the source memory, later ones from the previous pass memory
      src_is_est <= !pass_index && kind == XF_TIME_IDFT;
      src_is_data <= !pass_index && kind == XF_DATA_IDFT;
      window <= !pass_index && kind == XF_DFT_BACK;
      src_pass <= pass_index ? first_dst : job_src_pass;
      dst_is_est <= kind == XF_DFT_BACK && XF_PASSES[len_idx] == 2'(pass_index) + 2'd1;
      direct <= LANES == 2 && XF_RADIX_B[row] != 3'd1
          && !(kind == XF_DFT_BACK && XF_PASSES[len_idx] == 2'(pass_index) + 2'd1);
      dst_pass <= pass_index ? !first_dst : first_dst;
    end
  end

  // REGISTER-FILE SPACE
  // Every point of a pass holds an entry, or the promise of one, from its load until it is
  // stored, or until stage B reads it when stage B writes the pass memory itself. A lane group
  // frees its inputs when it reads them, before its outputs land, so only a load needs room.
  logic load_issue;
  logic [2:0] load_credit;
  logic land_pop;
  logic store_read;
  logic direct_leave;
  logic [4:0] points;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points <= '0;
    end else begin
      points <= points + 5'(land_pop) - 5'(store_read) - (direct_leave ? 5'(radix_b) : 5'd0);
    end
  end

  // LOAD ADDRESSES
  // Points go out group by group of the pass's first stage: m2 outer, m1 inner.
  logic load_active;
  logic [5:0] load_block;
  logic [2:0] load_m1;
  logic [2:0] load_m2;
  logic [7:0] load_base;
  logic [7:0] load_offset_a;
  logic [7:0] load_offset_b;
  logic [7:0] load_addr;
  logic load_keep;

  assign load_addr = load_base + load_offset_a + load_offset_b;
  assign load_keep = !window || load_addr < keep_low || load_addr >= keep_high;
  // A pass waits for its pass memory to be released before the first load, so that no store of
  // the pass ever waits. Holds rise only between jobs.
  assign load_issue = state == S_RUN && load_active && load_credit != 3'(LAND_DEPTH)
      && (started || dst_is_est || !pass_hold[dst_pass]);

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      started <= 1'b0;
    end else if (load_issue) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
    end else if (state == S_SETUP) begin
      load_active <= 1'b1;
    end else if (load_issue && load_m1 + 3'd1 == radix_a && load_m2 + 3'd1 == radix_b
        && load_block + 6'd1 == block_count) begin
      load_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      load_block <= '0;
      load_m1 <= '0;
      load_m2 <= '0;
      load_base <= '0;
      load_offset_a <= '0;
      load_offset_b <= '0;
    end else if (load_issue) begin
      if (load_m1 + 3'd1 != radix_a) begin
        load_m1 <= load_m1 + 3'd1;
        load_offset_a <= load_offset_a + stride_a;
      end else begin
        load_m1 <= '0;
        load_offset_a <= '0;
        if (load_m2 + 3'd1 != radix_b) begin
          load_m2 <= load_m2 + 3'd1;
          load_offset_b <= load_offset_b + stride_b;
        end else begin
          load_m2 <= '0;
          load_offset_b <= '0;
          load_block <= load_block + 6'd1;
          load_base <= load_base + pitch;
        end
      end
    end
  end

  // LOAD PIPELINE
  // Request registered (1), read data into the landing queue (4). A load takes its entry when
  // it leaves the queue and there is room for one more point, and lands two cycles later.
  logic [4:1] load_stage;
  logic [4:1] keep_stage;
  logic [7:0] load_req_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_stage <= '0;
    end else begin
      load_stage <= {load_stage[3:1], load_issue};
    end
  end

  always_ff @(posedge clk) begin
    keep_stage <= {keep_stage[3:1], load_keep};
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      load_req_addr <= load_addr;
    end
  end

  logic [127:0] est_word;
  logic [31:0] est_slot;
  logic [35:0] pass_word;

  assign est_word = est_hop ? est1_rdata : est0_rdata;
  assign est_slot = est_word[32 * antenna +: 32];
  assign pass_word = src_pass ? pass1_rdata[35:0] : pass0_rdata[35:0];

  logic [35:0] load_value;

  always_comb begin
    if (src_is_est) begin
      load_value = {est_slot[31:16], 2'b00, est_slot[15:0], 2'b00};
    end else if (src_is_data) begin
      load_value = data_buf ? data1_rdata[35:0] : data0_rdata[35:0];
    end else begin
      load_value = keep_stage[4] ? pass_word : '0;
    end
  end

  // landing queue
  logic [LAND_DEPTH-1:0][35:0] land_queue;
  logic [2:0] land_head;
  logic [2:0] land_tail;
  logic [2:0] land_count;
  logic land_moved;
  logic [35:0] land_value;

  function automatic logic [2:0] land_next(input logic [2:0] index);
    return (index == 3'(LAND_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign land_pop = land_count != '0 && points != 5'(ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_head <= '0;
      land_tail <= '0;
      land_count <= '0;
      load_credit <= '0;
      land_moved <= 1'b0;
    end else begin
      if (load_stage[4]) begin
        land_tail <= land_next(land_tail);
      end
      if (land_pop) begin
        land_head <= land_next(land_head);
      end
      land_count <= land_count + 3'(load_stage[4]) - 3'(land_pop);
      load_credit <= load_credit + 3'(load_issue) - 3'(land_pop);
      land_moved <= land_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage[4]) begin
      land_queue[land_tail] <= load_value;
    end
    if (land_pop) begin
      land_value <= land_queue[land_head];
    end
    if (land_moved) begin
      rf_load_data <= land_value;
    end
  end

  // ENTRY ALLOCATION
  // Each landing takes a free entry two cycles ahead: port 0 the lowest, port 1 the highest,
  // port 2 the lowest that the other two left.
  logic [2:0] alloc_req;
  logic [2:0][4:0] alloc_entry;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] lowest;
  logic [ENTRIES-1:0] highest;
  logic [ENTRIES-1:0] third;
  logic [ENTRIES-1:0] remaining;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] released;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] bits);
    return bits & (~bits + ENTRIES'(1));
  endfunction

  function automatic logic [ENTRIES-1:0] last_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    result = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (bits[e]) begin
        result = '0;
        result[e] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [4:0] result;
    result = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        result = result | 5'(e);
      end
    end
    return result;
  endfunction

  assign lowest = first_one(free);
  assign highest = last_one(free);
  assign remaining = free & ~(alloc_req[0] ? lowest : '0) & ~(alloc_req[1] ? highest : '0);
  assign third = first_one(remaining);
  assign alloc_entry[0] = index_of(lowest);
  assign alloc_entry[1] = index_of(highest);
  assign alloc_entry[2] = index_of(third);
  assign taken = (alloc_req[0] ? lowest : '0) | (alloc_req[1] ? highest : '0) | (alloc_req[2] ? third : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~taken) | released;
    end
  end

  // WRITE PORTS
  logic [2:0] wport_we_next;
  logic [2:0][4:0] wport_addr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wport_we_next <= '0;
      rf_we <= '0;
    end else begin
      wport_we_next <= alloc_req;
      rf_we <= wport_we_next;
    end
  end

  always_ff @(posedge clk) begin
    wport_addr_next <= alloc_entry;
    rf_waddr <= wport_addr_next;
  end

  // LANE LANDINGS
  // Port 1 is lane 0. Port 2 is lane 1, or with one rotator the trivial output 0 of lane 0.
  logic [2:0] land_valid;
  logic [2:0][2:0] land_k;
  logic [2:0][TAG_W-1:0] land_tag;

  always_comb begin
    land_valid[0] = land_pop;
    land_k[0] = '0;
    land_tag[0] = '0;
    if (LANES == 2) begin
      for (int l = 0; l < 2; l++) begin
        land_valid[l + 1] = main_tag_valid[l] || zero_tag_valid[l];
        land_k[l + 1] = zero_tag_valid[l] ? 3'd0 : main_k[l];
        land_tag[l + 1] = zero_tag_valid[l] ? zero_tag[l] : main_tag[l];
      end
    end else begin
      land_valid[1] = main_tag_valid[0];
      land_k[1] = main_k[0];
      land_tag[1] = main_tag[0];
      land_valid[2] = zero_tag_valid[0];
      land_k[2] = '0;
      land_tag[2] = zero_tag[0];
    end
  end

  assign alloc_req = {land_valid[2] && !direct, land_valid[1:0]};

  // LOAD QUEUE
  // Entries of landed loads in load order; a first-stage group takes the oldest r of them. The
  // count and its comparison with r are registers, so that a group read does not wait on a
  // subtraction of the pointers.
  logic [31:0][4:0] load_queue;
  logic [QW-1:0] load_head;
  logic [QW-1:0] load_tail;
  logic [QW-1:0] load_count;
  logic load_enough;                        // at least radix_a entries
  logic a_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_head <= '0;
      load_tail <= '0;
      load_count <= '0;
      load_enough <= 1'b0;
    end else begin
      if (land_valid[0]) begin
        load_tail <= load_tail + QW'(1);
      end
      if (a_issue) begin
        load_head <= load_head + QW'(radix_a);
      end
      load_count <= load_count + QW'(land_valid[0]) - (a_issue ? QW'(radix_a) : '0);
      if (state == S_SETUP) begin
        load_enough <= 1'b0;
      end else if (a_issue) begin
        load_enough <= load_count + QW'(land_valid[0]) >= QW'({radix_a, 1'b0});
      end else begin
        load_enough <= load_count + QW'(land_valid[0]) >= QW'(radix_a);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid[0]) begin
      load_queue[load_tail] <= alloc_entry[0];
    end
  end

  // STAGE-A OUTPUT TABLE
  // Two banks by block parity, position 4*k1 + m2, filled by stage A and read by stage B.
  logic [1:0][19:0][4:0] table_entry;
  logic [1:0][19:0] table_valid;
  logic b_issue;
  logic [2:0] b_k1;
  logic [5:0] b_block;
  logic [19:0] table_take;

  always_comb begin
    table_take = '0;
    for (int m = 0; m < 4; m++) begin
      if (3'(m) < radix_b) begin
        table_take[5'(4 * b_k1) + 5'(m)] = 1'b1;
      end
    end
  end

  logic [1:0][19:0] table_valid_next;

  always_comb begin
    table_valid_next = table_valid;
    if (b_issue) begin
      table_valid_next[b_block[0]] = table_valid[b_block[0]] & ~table_take;
    end
    for (int p = 1; p < 3; p++) begin
      if (land_valid[p] && !land_tag[p][T_STORE]) begin
        table_valid_next[land_tag[p][T_BANK]][5'(4 * land_k[p]) + 5'(land_tag[p][T_M2 +: 3])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      table_valid <= table_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 1; p < 3; p++) begin
      if (land_valid[p] && !land_tag[p][T_STORE]) begin
        table_entry[land_tag[p][T_BANK]][5'(4 * land_k[p]) + 5'(land_tag[p][T_M2 +: 3])] <= alloc_entry[p];
      end
    end
  end

  // STORE QUEUE
  logic [31:0][12:0] store_queue;
  logic [QW-1:0] store_head;
  logic [QW-1:0] store_tail;
  logic [1:0] store_push;
  logic [1:0][12:0] store_item;
  logic store_pop;

  always_comb begin
    store_push = '0;
    store_item = '0;
    for (int p = 1; p < 3; p++) begin
      logic [7:0] stride;
      logic [7:0] offset;
      stride = land_tag[p][T_B] ? store_b : store_a;
      offset = (land_k[p][0] ? stride : 8'd0) + (land_k[p][1] ? {stride[6:0], 1'b0} : 8'd0)
          + (land_k[p][2] ? {stride[5:0], 2'b00} : 8'd0);
      store_push[p - 1] = alloc_req[p] && land_tag[p][T_STORE];
      store_item[p - 1] = {alloc_entry[p], land_tag[p][T_BASE +: 8] + offset};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_head <= '0;
      store_tail <= '0;
    end else begin
      store_tail <= store_tail + QW'(store_push[0]) + QW'(store_push[1]);
      if (store_pop) begin
        store_head <= store_head + QW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push[0]) begin
      store_queue[store_tail] <= store_item[0];
    end
    if (store_push[1]) begin
      store_queue[store_tail + QW'(store_push[0])] <= store_item[1];
    end
  end

  // LANE TIMING
  // wait_cycles[l] counts the cycles from the next read until lane l can start a group. A read
  // that finds it at 0 or 1 starts the group in the cycle after it. With two rotators a group of
  // radix 4 or less may be read one cycle earlier and wait in the group register, which keeps
  // its last output within nine cycles of the read.
  logic [LANES-1:0][2:0] wait_cycles;
  logic [LANES-1:0] lane_now;              // wait_cycles at most 1
  logic [LANES-1:0] lane_early;            // wait_cycles 2 with two rotators

  // STAGE A SEQUENCE
  logic a_active;
  logic [5:0] a_block;
  logic [2:0] a_m2;
  logic [12:0] a_block_angle;
  logic [12:0] a_block_angle_next;          // a_block_angle plus tw_block_a
  logic [12:0] a_group_angle;
  logic [13:0] a_step_sum;
  logic [12:0] a_step;
  logic a_ready;
  logic bank_free;

  assign a_step_sum = 14'(a_block_angle) + 14'(a_group_angle);
  assign a_step = (a_step_sum >= 14'(TW_STEPS)) ? 13'(a_step_sum - 14'(TW_STEPS)) : a_step_sum[12:0];
  assign a_ready = state == S_RUN && a_active && load_enough && bank_free;

  function automatic logic [12:0] add_angle(input logic [12:0] a, input logic [12:0] b);
    logic [13:0] sum;
    sum = 14'(a) + 14'(b);
    return (sum >= 14'(TW_STEPS)) ? 13'(sum - 14'(TW_STEPS)) : sum[12:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_active <= 1'b0;
    end else if (state == S_SETUP) begin
      a_active <= 1'b1;
    end else if (a_issue && a_m2 + 3'd1 == radix_b && a_block + 6'd1 == block_count) begin
      a_active <= 1'b0;
    end
  end

  // bank_free stands for a_block <= b_block + 1 in a fused pass and follows the block counts.
  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      bank_free <= 1'b1;
    end else if (a_issue && a_m2 + 3'd1 == radix_b) begin
      bank_free <= !fused || a_block + 6'd1 <= b_block + 6'd1;
    end else if (b_issue && b_k1 + 3'd1 == radix_a) begin
      bank_free <= !fused || a_block <= b_block + 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      a_block <= '0;
      a_m2 <= '0;
      a_block_angle <= '0;
      a_block_angle_next <= XF_TW_BLOCK_A[row];
      a_group_angle <= '0;
    end else if (a_issue) begin
      if (a_m2 + 3'd1 != radix_b) begin
        a_m2 <= a_m2 + 3'd1;
        a_group_angle <= add_angle(a_group_angle, tw_group_a);
      end else begin
        a_m2 <= '0;
        a_group_angle <= '0;
        a_block <= a_block + 6'd1;
        a_block_angle <= a_block_angle_next;
        a_block_angle_next <= add_angle(a_block_angle_next, tw_block_a);
      end
    end
  end

  // STAGE B SEQUENCE
  logic b_active;
  logic [12:0] b_angle;
  logic [7:0] b_base;
  logic b_ready;

  assign b_ready = state == S_RUN && fused && b_active
      && (table_valid[b_block[0]] & table_take) == table_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_active <= 1'b0;
    end else if (state == S_SETUP) begin
      b_active <= 1'b1;
    end else if (b_issue && b_k1 + 3'd1 == radix_a && b_block + 6'd1 == block_count) begin
      b_active <= 1'b0;
    end
  end

  // STORE BASE OF A BLOCK
  // The block index of an intermediate pass, or its digit reversal over the first two radices
  // in the final pass. The stage that feeds the store advances it.
  logic [7:0] block_base;
  logic [7:0] rev_value;
  logic [7:0] rev_outer;
  logic [2:0] rev_count;
  logic base_advance;

  assign block_base = final_pass ? rev_value : 8'(fused ? b_block : a_block);
  assign base_advance = fused ? (b_issue && b_k1 + 3'd1 == radix_a) : a_issue;

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      rev_value <= '0;
      rev_outer <= '0;
      rev_count <= '0;
    end else if (base_advance) begin
      if (rev_count + 3'd1 == rev_inner) begin
        rev_count <= '0;
        rev_outer <= rev_outer + 8'd1;
        rev_value <= rev_outer + 8'd1;
      end else begin
        rev_count <= rev_count + 3'd1;
        rev_value <= rev_value + 8'(rev_step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      b_block <= '0;
      b_k1 <= '0;
      b_angle <= '0;
      b_base <= '0;
    end else if (b_issue) begin
      if (b_k1 + 3'd1 != radix_a) begin
        b_k1 <= b_k1 + 3'd1;
        b_base <= b_base + store_a;
      end else begin
        b_k1 <= '0;
        b_base <= '0;
        b_block <= b_block + 6'd1;
        b_angle <= add_angle(b_angle, tw_block_b);
      end
    end
  end

  // GROUP READ ARBITRATION
  // One group read a cycle. With two rotators a fused pass runs stage A on lane 0 and stage B
  // on lane 1, and a pass of one stage gives each group to whichever lane takes it first. With
  // one rotator lane 0 runs both stages, stage B first so that blocks drain.
  logic a_lane_now;
  logic a_lane_early;
  logic a_lane;
  logic b_lane_now;
  logic b_lane_early;
  logic [LANES-1:0] issue_lane;
  logic issue_late;
  logic radix_a_early_ok;
  logic radix_b_early_ok;

  assign radix_a_early_ok = radix_a != 3'd5;
  assign radix_b_early_ok = radix_b != 3'd5;

  always_comb begin
    a_lane = 1'b0;
    a_lane_now = 1'b0;
    a_lane_early = 1'b0;
    b_lane_now = 1'b0;
    b_lane_early = 1'b0;
    if (LANES == 2) begin
      if (fused) begin
        a_lane_now = lane_now[0];
        a_lane_early = lane_early[0] && radix_a_early_ok;
        b_lane_now = lane_now[LANES - 1];
        b_lane_early = lane_early[LANES - 1] && radix_b_early_ok;
      end else begin
        a_lane = !lane_now[0] && (lane_now[LANES - 1] || !lane_early[0]);
        a_lane_now = lane_now[a_lane];
        a_lane_early = lane_early[a_lane] && radix_a_early_ok;
      end
    end else begin
      a_lane_now = lane_now[0];
      b_lane_now = lane_now[0];
    end
  end

  always_comb begin
    logic a_can;
    logic b_can;
    a_can = a_ready && (a_lane_now || a_lane_early);
    b_can = b_ready && (b_lane_now || b_lane_early);
    b_issue = b_can && (b_lane_now || !a_can || !a_lane_now);
    a_issue = a_can && !b_issue;
    issue_lane = '0;
    issue_late = 1'b0;
    if (b_issue) begin
      issue_lane[LANES - 1] = 1'b1;
      issue_late = !b_lane_now;
    end else if (a_issue) begin
      issue_lane[a_lane] = 1'b1;
      issue_late = !a_lane_now;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_wait
    logic [2:0] period;
    logic [2:0] wait_next;
    assign period = (b_issue ? radix_b : radix_a) - ((LANES == 1) ? 3'd1 : 3'd0);
    assign wait_next = period + 3'(issue_late);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_cycles[l] <= '0;
        lane_now[l] <= 1'b1;
        lane_early[l] <= 1'b0;
      end else if (issue_lane[l]) begin
        wait_cycles[l] <= wait_next;
        lane_now[l] <= wait_next <= 3'd1;
        lane_early[l] <= LANES == 2 && wait_next == 3'd2;
      end else if (wait_cycles[l] != '0) begin
        wait_cycles[l] <= wait_cycles[l] - 3'd1;
        lane_now[l] <= wait_cycles[l] <= 3'd2;
        lane_early[l] <= LANES == 2 && wait_cycles[l] == 3'd3;
      end
    end
  end

  // GROUP READ REGISTERS
  logic [4:0] group_re;
  logic [4:0] group_re_next;
  logic [4:0][4:0] group_raddr_next;

  always_comb begin
    group_re_next = '0;
    for (int m = 0; m < 5; m++) begin
      group_re_next[m] = (a_issue && 3'(m) < radix_a) || (b_issue && 3'(m) < radix_b);
      if (b_issue) begin
        group_raddr_next[m] = (m < 4) ? table_entry[b_block[0]][5'(4 * b_k1) + 5'(m)] : '0;
      end else begin
        group_raddr_next[m] = load_queue[load_head + QW'(m)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_re <= '0;
      lane_load <= '0;
    end else begin
      lane_load <= issue_lane;
      group_re <= group_re_next;
    end
  end

  always_ff @(posedge clk) begin
    if (a_issue || b_issue) begin
      lane_load_late <= {LANES{issue_late}};
      for (int m = 0; m < 5; m++) begin
        rf_raddr[m] <= group_raddr_next[m];
      end
      if (b_issue) begin
        lane_radix <= radix_b;
        lane_shift2 <= shift2_b;
        lane_step <= b_angle;
        lane_tag <= TAG_W'({1'b1, 1'b1, 1'b0, 3'd0, block_base + b_base});
      end else begin
        lane_radix <= radix_a;
        lane_shift2 <= shift2_a;
        lane_step <= a_step;
        lane_tag <= TAG_W'({1'b0, !fused, a_block[0], a_m2, fused ? 8'd0 : block_base});
      end
      lane_dft <= dft;
    end
  end

  // STORE
  // A pass-memory store reads its entry in the cycle after the pop and writes the memory in the
  // next. The read-modify-write of an estimate sends the word's read request in the cycle after
  // the pop, reads the entry when the word arrives three cycles later, merges, and writes six
  // cycles after the pop. A pop therefore waits while the pop five cycles before it would write
  // in the cycle of its read request.
  logic store_ready;
  logic [12:0] store_front;
  logic [5:1] rmw_stage;
  logic [5:1][7:0] rmw_addr;
  logic [3:1][4:0] rmw_entry;
  logic store_pend;
  logic [7:0] store_addr;
  logic [7:0] store_count;
  logic write_now;

  assign store_ready = store_head != store_tail;
  assign store_front = store_queue[store_head];
  assign store_pop = state == S_RUN && store_ready && (dst_is_est ? !rmw_stage[5] : !pass_hold[dst_pass]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_pend <= 1'b0;
      rmw_stage <= '0;
    end else begin
      store_pend <= store_pop && !dst_is_est;
      rmw_stage <= {rmw_stage[4:1], store_pop && dst_is_est};
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      store_addr <= store_front[7:0];
    end
    rmw_addr <= {rmw_addr[4:1], store_front[7:0]};
    rmw_entry <= {rmw_entry[2:1], store_front[12:8]};
  end

  // store port read: the pop's entry, or an estimate point's entry when its word arrives
  logic store_re;
  logic store_re_next;
  logic [4:0] store_raddr;
  logic [4:0] store_raddr_next;

  assign store_re_next = (store_pop && !dst_is_est) || rmw_stage[3];
  assign store_raddr_next = rmw_stage[3] ? rmw_entry[3] : store_front[12:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_re <= 1'b0;
    end else begin
      store_re <= store_re_next;
    end
  end

  always_ff @(posedge clk) begin
    store_raddr <= store_raddr_next;
  end

  assign store_read = store_re;

  // stage B results that go straight to the pass memory, two cycles after their landing slot
  logic [2:1] direct_stage;
  logic [2:1][7:0] direct_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_stage <= '0;
    end else begin
      direct_stage <= {direct_stage[1], direct && land_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    direct_addr <= {direct_addr[1], store_item[1][7:0]};
  end

  assign direct_leave = direct && b_issue;

  // pass-memory write request
  logic pass_wr_en;
  logic [7:0] pass_wr_addr;
  logic [35:0] pass_wr_data;
  logic pass_wr_sel;
  logic snoop_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_wr_en <= 1'b0;
      snoop_valid <= 1'b0;
    end else begin
      pass_wr_en <= store_pend || direct_stage[2];
      snoop_valid <= (store_pend || direct_stage[2]) && snoop_on;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pend) begin
      pass_wr_addr <= store_addr;
      pass_wr_data <= rf_store_data;
    end else if (direct_stage[2]) begin
      pass_wr_addr <= direct_addr[2];
      pass_wr_data <= lane_out_data;
    end
    pass_wr_sel <= dst_pass;
  end

  assign snoop_on = final_pass && kind == XF_TIME_IDFT;
  assign snoop_addr = pass_wr_addr;
  assign snoop_i = pass_wr_data[17:0];
  assign snoop_q = pass_wr_data[35:18];

  // estimate read-modify-write
  logic [7:0] rmw_read_addr;
  logic [127:0] rmw_word;
  logic [35:0] rmw_value;
  logic [7:0] rmw_write_addr;
  logic rmw_write_en;
  // Slots are written by index, not by a variable part-select, because Yosys writes that part-select
  // back as a partly out-of-range select, which Verilator evaluates to zero.
  logic [3:0][31:0] rmw_write_word;
  logic [15:0] back_i;
  logic [15:0] back_q;

  function automatic logic [15:0] to_estimate(input logic [17:0] y, input logic [2:0] g);
    logic signed [20:0] scaled;
    // G is at least 2 for every length, so sat_16(rnd(y * 2^G, 2)) is a plain shift
    scaled = 21'($signed(y)) <<< (g - 3'd2);
    if (scaled > 21'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -21'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  assign back_i = to_estimate(rmw_value[17:0], align);
  assign back_q = to_estimate(rmw_value[35:18], align);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_write_en <= 1'b0;
    end else begin
      rmw_write_en <= rmw_stage[5];
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      rmw_read_addr <= store_front[7:0];
    end
    if (rmw_stage[4]) begin
      rmw_word <= est_hop ? est1_rdata : est0_rdata;
      rmw_value <= rf_store_data;
    end
    if (rmw_stage[5]) begin
      rmw_write_addr <= rmw_addr[5];
      rmw_write_word <= rmw_word;
      rmw_write_word[antenna] <= {back_q, back_i};
    end
  end

  // PASS COMPLETION
  assign write_now = pass_wr_en || rmw_write_en;

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      store_count <= '0;
    end else if (write_now) begin
      store_count <= store_count + 8'd1;
    end
  end

  assign pass_done = state == S_RUN && store_count == length;

  // REGISTER-FILE READ PORTS
  always_comb begin
    rf_re = {store_re, group_re};
    rf_raddr[5] = store_raddr;
  end

  // An entry whose read is decided now can take a landing from two cycles on, after the read.
  always_comb begin
    released = '0;
    for (int m = 0; m < 5; m++) begin
      if (group_re_next[m]) begin
        released[group_raddr_next[m]] = 1'b1;
      end
    end
    if (store_re_next) begin
      released[store_raddr_next] = 1'b1;
    end
  end

  // MEMORY REQUESTS
  always_comb begin
    est0_req = '0;
    est1_req = '0;
    data0_req = '0;
    data1_req = '0;
    pass0_req = '0;
    pass1_req = '0;
    if (load_stage[1] && src_is_est) begin
      if (est_hop) begin
        est1_req = '{en: 1'b1, we: 1'b0, addr: load_req_addr, wdata: '0};
      end else begin
        est0_req = '{en: 1'b1, we: 1'b0, addr: load_req_addr, wdata: '0};
      end
    end
    if (rmw_stage[1] || rmw_write_en) begin
      if (est_hop) begin
        est1_req = '{en: 1'b1, we: rmw_write_en, addr: rmw_write_en ? rmw_write_addr : rmw_read_addr,
                     wdata: rmw_write_en ? rmw_write_word : '0};
      end else begin
        est0_req = '{en: 1'b1, we: rmw_write_en, addr: rmw_write_en ? rmw_write_addr : rmw_read_addr,
                     wdata: rmw_write_en ? rmw_write_word : '0};
      end
    end
    if (load_stage[1] && src_is_data) begin
      if (data_buf) begin
        data1_req = '{en: 1'b1, we: 1'b0, addr: load_req_addr, wdata: '0};
      end else begin
        data0_req = '{en: 1'b1, we: 1'b0, addr: load_req_addr, wdata: '0};
      end
    end
    if (load_stage[1] && !src_is_est && !src_is_data) begin
      if (src_pass) begin
        pass1_req = '{en: 1'b1, we: 1'b0, addr: load_req_addr, wdata: '0};
      end else begin
        pass0_req = '{en: 1'b1, we: 1'b0, addr: load_req_addr, wdata: '0};
      end
    end
    if (pass_wr_en) begin
      if (pass_wr_sel) begin
        pass1_req = '{en: 1'b1, we: 1'b1, addr: pass_wr_addr, wdata: {28'd0, pass_wr_data}};
      end else begin
        pass0_req = '{en: 1'b1, we: 1'b1, addr: pass_wr_addr, wdata: {28'd0, pass_wr_data}};
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rmw_stage[1] && rmw_write_en));
      assert (!(pass_wr_en && load_stage[1] && !src_is_est && !src_is_data && pass_wr_sel == src_pass));
      assert (!pass_wr_en || !pass_hold[pass_wr_sel]);
      assert ($countones(free) >= $countones(alloc_req));
      assert (!(a_issue && b_issue));
      assert (state != S_RUN || bank_free == (!fused || a_block <= b_block + 6'd1));
      assert (state != S_RUN || load_enough == (load_count >= QW'(radix_a)));
      for (int l = 0; l < LANES; l++) begin
        assert (lane_now[l] == (wait_cycles[l] <= 3'd1));
        assert (lane_early[l] == (LANES == 2 && wait_cycles[l] == 3'd2));
      end
      assert (state != S_SETUP || (points == '0 && free == '1 && load_credit == '0 && load_count == '0));
      assert (!load_stage[4] || land_count != 3'(LAND_DEPTH));
      assert (!(store_pend && direct_stage[2]));
      if (LANES == 2) begin
        assert (!(main_tag_valid[0] && zero_tag_valid[0]));
        assert (!(main_tag_valid[LANES - 1] && zero_tag_valid[LANES - 1]));
      end
    end
  end

endmodule
