// Transform engine: scheduler, register file, butterfly lanes with their rotators, twiddle table.
module xform
  import pucch_pkg::*;
#(
  parameter int NUM_ROTATORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  xform_job_t   job,
  output logic         job_done,
  output logic         job_result_pass,

  output mem128_req_t  est0_req,
  output mem128_req_t  est1_req,
  input  logic [127:0] est0_rdata,
  input  logic [127:0] est1_rdata,
  output mem128_req_t  data0_req,
  output mem128_req_t  data1_req,
  input  logic [127:0] data0_rdata,
  input  logic [127:0] data1_rdata,
  output mem64_req_t   pass0_req,
  output mem64_req_t   pass1_req,
  input  logic [63:0]  pass0_rdata,
  input  logic [63:0]  pass1_rdata,
  input  logic [1:0]   pass_hold,

  output logic         snoop_valid,
  output logic [7:0]   snoop_addr,
  output logic [17:0]  snoop_i,
  output logic [17:0]  snoop_q
);

  localparam int LANES = NUM_ROTATORS;
  localparam int TAG_W = 14;

  logic [2:0] rf_we;
  logic [2:0][4:0] rf_waddr;
  logic [2:0][35:0] rf_wdata;
  logic [5:0] rf_re;
  logic [5:0][4:0] rf_raddr;
  logic [5:0][35:0] rf_rdata;
  logic [35:0] rf_load_data;

  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_load_late;
  logic [2:0] lane_radix;
  logic lane_shift2;
  logic lane_dft;
  logic [12:0] lane_step;
  logic [TAG_W-1:0] lane_tag;
  logic [LANES-1:0] main_tag_valid;
  logic [LANES-1:0][2:0] main_k;
  logic [LANES-1:0][TAG_W-1:0] main_tag;
  logic [LANES-1:0] zero_tag_valid;
  logic [LANES-1:0][TAG_W-1:0] zero_tag;
  logic [LANES-1:0] zero_valid;
  logic [LANES-1:0][35:0] zero_data;

  logic [LANES-1:0] tw_valid;
  logic [LANES-1:0][12:0] tw_angle;
  logic [LANES-1:0] tw_dft;
  logic [LANES-1:0][17:0] tw_i;
  logic [LANES-1:0][17:0] tw_q;
  logic [LANES-1:0][17:0] b_i;
  logic [LANES-1:0][17:0] b_q;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][35:0] out_data;

  // SCHEDULER
  xform_ctrl #(
    .NUM_ROTATORS (NUM_ROTATORS),
    .TAG_W        (TAG_W)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .job_done        (job_done),
    .job_result_pass (job_result_pass),
    .est0_req        (est0_req),
    .est1_req        (est1_req),
    .est0_rdata      (est0_rdata),
    .est1_rdata      (est1_rdata),
    .data0_req       (data0_req),
    .data1_req       (data1_req),
    .data0_rdata     (data0_rdata),
    .data1_rdata     (data1_rdata),
    .pass0_req       (pass0_req),
    .pass1_req       (pass1_req),
    .pass0_rdata     (pass0_rdata),
    .pass1_rdata     (pass1_rdata),
    .pass_hold       (pass_hold),
    .snoop_valid     (snoop_valid),
    .snoop_addr      (snoop_addr),
    .snoop_i         (snoop_i),
    .snoop_q         (snoop_q),
    .rf_we           (rf_we),
    .rf_waddr        (rf_waddr),
    .rf_load_data    (rf_load_data),
    .rf_re           (rf_re),
    .rf_raddr        (rf_raddr),
    .rf_store_data   (rf_rdata[5]),
    .lane_out_data   (out_data[LANES - 1]),
    .lane_load       (lane_load),
    .lane_load_late  (lane_load_late),
    .lane_radix      (lane_radix),
    .lane_shift2     (lane_shift2),
    .lane_dft        (lane_dft),
    .lane_step       (lane_step),
    .lane_tag        (lane_tag),
    .main_tag_valid  (main_tag_valid),
    .main_k          (main_k),
    .main_tag        (main_tag),
    .zero_tag_valid  (zero_tag_valid),
    .zero_tag        (zero_tag)
  );

  // REGISTER FILE
  xform_rf u_rf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .we      (rf_we),
    .waddr   (rf_waddr),
    .wdata   (rf_wdata),
    .re      (rf_re),
    .raddr   (rf_raddr),
    .rdata   (rf_rdata)
  );

  // TWIDDLE TABLE
  xform_twiddle #(
    .PORTS (LANES)
  ) u_twiddle (
    .clk   (clk),
    .valid (tw_valid),
    .angle (tw_angle),
    .dir   (tw_dft),
    .tw_i  (tw_i),
    .tw_q  (tw_q)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic b_valid;

    xform_bfly #(
      .RADIX5 (l == 0 ? 1 : 0),
      .TAG_W  (TAG_W)
    ) u_bfly (
      .clk            (clk),
      .rst_n          (rst_n),
      .load           (lane_load[l]),
      .load_late      (lane_load_late[l]),
      .rd             (rf_rdata[4:0]),
      .radix          (lane_radix),
      .shift2         (lane_shift2),
      .dft            (lane_dft),
      .step           (lane_step),
      .tag            (lane_tag),
      .tw_valid       (tw_valid[l]),
      .tw_angle       (tw_angle[l]),
      .tw_dft         (tw_dft[l]),
      .b_valid        (b_valid),
      .b_i            (b_i[l]),
      .b_q            (b_q[l]),
      .b_k            (main_k[l]),
      .b_tag          (main_tag[l]),
      .zero_tag_valid (zero_tag_valid[l]),
      .zero_tag       (zero_tag[l]),
      .zero_valid     (zero_valid[l]),
      .zero_data      (zero_data[l])
    );

    assign main_tag_valid[l] = b_valid;

    // With two rotators output 0 joins its lane's write port; with one it has port 2.
    xform_rot u_rot (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (b_valid),
      .in_i       (b_i[l]),
      .in_q       (b_q[l]),
      .tw_i       (tw_i[l]),
      .tw_q       (tw_q[l]),
      .pass_valid (LANES == 2 && zero_valid[l]),
      .pass_data  (zero_data[l]),
      .out_valid  (out_valid[l]),
      .out_data   (out_data[l])
    );
  end

  // WRITE PORTS
  assign rf_wdata[0] = rf_load_data;
  assign rf_wdata[1] = out_data[0];

  if (LANES == 2) begin : g_port2_lane
    assign rf_wdata[2] = out_data[LANES - 1];
  end else begin : g_port2_zero
    logic [35:0] zero_port;

    always_ff @(posedge clk) begin
      if (zero_valid[0]) begin
        zero_port <= zero_data[0];
      end
    end

    assign rf_wdata[2] = zero_port;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rf_we[1] == out_valid[0]);
      if (LANES == 2) begin
        assert (!rf_we[2] || out_valid[LANES - 1]);
      end
    end
  end

  // READ TO WRITE-BACK
  // A group read from the file in cycle t must write its last output back by t+9 (t+4+r, radix 5
  // at most), because the scheduler's hazard check relies on it. With two rotators an output
  // counts in its write-port slot, also when stage B sends it to the pass memory instead.
  localparam int LATENCY_BOUND = 9;
  localparam int GROUPS = 16;                // groups in flight on one lane

  logic [15:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 16'd1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_latency
    logic main_land;
    logic zero_land;
    logic [15:0] read_cycle [GROUPS];
    logic [2:0] main_left [GROUPS];
    logic [GROUPS-1:0] zero_left;
    logic [3:0] tail;
    logic [3:0] main_head;
    logic [3:0] zero_head;

    if (LANES == 2) begin : g_lane_port
      assign main_land = out_valid[l];
      assign zero_land = 1'b0;
    end else begin : g_zero_port
      assign main_land = rf_we[1];
      assign zero_land = rf_we[2];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail <= '0;
        main_head <= '0;
        zero_head <= '0;
        zero_left <= '0;
        for (int s = 0; s < GROUPS; s++) begin
          main_left[s] <= '0;
        end
      end else begin
        if (lane_load[l]) begin
          read_cycle[tail] <= cycle;
          main_left[tail] <= (LANES == 2) ? lane_radix : lane_radix - 3'd1;
          zero_left[tail] <= LANES == 1;
          tail <= tail + 4'd1;
        end
        if (main_land && main_left[main_head] != '0) begin
          main_left[main_head] <= main_left[main_head] - 3'd1;
          if (main_left[main_head] == 3'd1) begin
            main_head <= main_head + 4'd1;
          end
        end
        if (zero_land && zero_left[zero_head]) begin
          zero_left[zero_head] <= 1'b0;
          zero_head <= zero_head + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!lane_load[l] || (main_left[tail] == '0 && !zero_left[tail]))
          else $error("lane %0d: more than %0d groups in flight", l, GROUPS);
        for (int s = 0; s < GROUPS; s++) begin
          if (main_left[s] != '0 || zero_left[s]) begin
            assert (16'(cycle - read_cycle[s]) <= 16'(LATENCY_BOUND))
              else $error("lane %0d: group read in cycle %0d still has outputs to write back in cycle %0d, over the bound of %0d cycles",
                          l, read_cycle[s], cycle, LATENCY_BOUND);
          end
        end
      end
    end
  end

endmodule
