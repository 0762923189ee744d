// One line whenever a sampled value differs from the previous edge's, and one at the first edge
module mutant_trace_signal #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input longint           cycle,
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] last;
  bit shown = 1'b0;

  always @(posedge clk) begin
    if (!shown || value != last)
      $display("TRACE %m %0d %h", cycle, value);
    last = value;
    shown = 1'b1;
  end

endmodule

module mutant_trace_ports (
  input logic        clk,
  input logic        desc_tready,
  input logic        re_tready,
  input logic        sym_tvalid,
  input logic [31:0] sym_tdata,
  input logic        sym_tlast,
  input logic [1:0]  sym_tuser,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        irq,
  input logic [7:0]  scan_out
);

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  final
    $display("TRACE %m.cycles %0d", cycle);

  mutant_trace_signal #(1) desc_tready_trace (clk, cycle, desc_tready);
  mutant_trace_signal #(1) re_tready_trace (clk, cycle, re_tready);
  mutant_trace_signal #(1) sym_tvalid_trace (clk, cycle, sym_tvalid);
  mutant_trace_signal #(32) sym_tdata_trace (clk, cycle, sym_tdata);
  mutant_trace_signal #(1) sym_tlast_trace (clk, cycle, sym_tlast);
  mutant_trace_signal #(2) sym_tuser_trace (clk, cycle, sym_tuser);
  mutant_trace_signal #(32) apb_prdata_trace (clk, cycle, apb_prdata);
  mutant_trace_signal #(1) apb_pready_trace (clk, cycle, apb_pready);
  mutant_trace_signal #(1) apb_pslverr_trace (clk, cycle, apb_pslverr);
  mutant_trace_signal #(1) irq_trace (clk, cycle, irq);
  mutant_trace_signal #(8) scan_out_trace (clk, cycle, scan_out);

endmodule

// The core outputs are also sampled on the APB clock, which keeps running while core_clk is stopped
module mutant_trace_top (
  input logic        core_clk,
  input logic        apb_clk,
  input logic        desc_tready,
  input logic        re_tready,
  input logic        sym_tvalid,
  input logic [31:0] sym_tdata,
  input logic        sym_tlast,
  input logic [1:0]  sym_tuser,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        irq,
  input logic [7:0]  scan_out
);

  mutant_trace_ports core (.clk(core_clk), .*);
  mutant_trace_ports apb (.clk(apb_clk), .*);

endmodule

// Request at the wrapper's inputs and at the macro's pins
module mutant_trace_sram #(
  parameter int WIDTH = 128
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in,
  input logic             ce_q,
  input logic             we_q,
  input logic [7:0]       addr_q,
  input logic [WIDTH-1:0] wd_q,
  input logic [WIDTH-1:0] rd_out
);

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  final
    $display("TRACE %m.cycles %0d", cycle);

  mutant_trace_signal #(1) ce_in_trace (clk, cycle, ce_in);
  mutant_trace_signal #(1) we_in_trace (clk, cycle, we_in);
  mutant_trace_signal #(8) addr_in_trace (clk, cycle, addr_in);
  mutant_trace_signal #(WIDTH) wd_in_trace (clk, cycle, wd_in);
  mutant_trace_signal #(1) ce_q_trace (clk, cycle, ce_q);
  mutant_trace_signal #(1) we_q_trace (clk, cycle, we_q);
  mutant_trace_signal #(8) addr_q_trace (clk, cycle, addr_q);
  mutant_trace_signal #(WIDTH) wd_q_trace (clk, cycle, wd_q);

  // Read data is internal, so it only shows whether a mutation acts
  mutant_trace_signal #(WIDTH) rd_out_witness (clk, cycle, rd_out);

endmodule

// INTERNAL WITNESSES
// Signals that a surviving mutation changes first. They are counted, not compared.
module mutant_trace_witness #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  final
    $display("TRACE %m.cycles %0d", cycle);

  mutant_trace_signal #(WIDTH) witness (clk, cycle, value);

endmodule

bind pucch_rx mutant_trace_top u_mutant_trace (.*);
bind sram_256x128 mutant_trace_sram #(128) u_mutant_trace (.*);
bind sram_256x64 mutant_trace_sram #(64) u_mutant_trace (.*);

bind xform_ctrl mutant_trace_witness #(1) u_a_active_witness (clk, a_active);
bind xform_ctrl mutant_trace_witness #(1) u_b_active_witness (clk, b_active);
bind xform_ctrl mutant_trace_witness #(40) u_table_valid_witness (clk, table_valid);
bind xform_twiddle mutant_trace_witness #(36 * PORTS) u_twiddle_witness (clk, {tw_i, tw_q});
bind xform_rf mutant_trace_witness #(36 * ENTRIES) u_entry_witness (clk, entry);
