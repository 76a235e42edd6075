`timescale 1ns / 1ps

// Four-state reset check: from an unknown start, every control output of
// nce_top must be known once both resets have been released
module nce_top_reset_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic         m_axis_tready = 1'b1;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  logic [39:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  wire          s_axis_tready;
  wire [255:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          m_axis_tdest;
  wire          ring_out;
  wire [39:0]   scan_out;

  nce_top dut (.*);

  always #0.4545 core_clk = ~core_clk;
  always #4.0 ring_clk = ~ring_clk;

  // Control outputs, reduced so that any unknown bit shows
  wire controls = s_axis_tready ^ m_axis_tvalid ^ m_axis_tlast ^ m_axis_tdest ^ ring_out;

  integer errors = 0;
  integer checked = 0;
  logic   watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching) begin
      checked = checked + 1;
      if ((controls ^ controls) !== 1'b0) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("unknown control output at %0t: tready %b tvalid %b tlast %b tdest %b ring_out %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest, ring_out);
      end
    end
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Both domains leave reset on their fourth edge; watch after that
    repeat (5) @(posedge ring_clk);
    watching = 1'b1;
    repeat (40) @(posedge ring_clk);
    watching = 1'b0;

    if (checked == 0 || errors != 0) begin
      $display("FOUR-STATE FAIL: %0d of %0d checked cycles had an unknown control output", errors, checked);
      $finish(1);
    end
    $display("FOUR-STATE PASS: %0d cycles, no unknown control output", checked);
    $finish;
  end

endmodule
