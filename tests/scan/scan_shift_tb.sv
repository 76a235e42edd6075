// Scan shift through every chain of a level's netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef NCE_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN = 64;
  localparam realtime PERIOD = 10.0;
  localparam realtime RING_OFFSET = 3.3;

  logic core_clk = 1'b1;
  logic ring_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Device under test, with every functional input held low
`ifdef NCE_TOP
  nce_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .s_axis_tdata  (512'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (2'd0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tdest  (),
    .ring_in       (1'b0),
    .ring_out      (),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_capture  (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );
`else
  nce_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .in_valid   (1'b0),
    .in_first   (1'b0),
    .in_data    (128'd0),
    .in_format  (2'd0),
    .in_gain    (13'd0),
    .in_vmask   (4'd0),
    .in_block   (16'd0),
    .in_ready   (),
    .size_valid (),
    .size_block (),
    .size_gain  (),
    .size_bits  (),
    .size_peak  (),
    .size_zero  (),
    .hdr_valid  (),
    .hdr_ready  (1'b0),
    .hdr_block  (),
    .hdr_format (),
    .hdr_version(),
    .hdr_gain   (),
    .hdr_bits   (),
    .pkt_valid  (),
    .pkt_ready  (1'b0),
    .pkt_data   (),
    .pkt_last   (),
    .ctl_wake   (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );
`endif

  // Chain table
  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_ring [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int bad_bit [CHAINS];
  logic bad_value [CHAINS];
  int longest = 0;
  int loaded = 0;

  initial begin : load
    reg [8*256-1:0] path;
    reg [8*256-1:0] line;
    reg [8*16-1:0] clock;
    int file;
    int chain;
    int flops;
    int inversions;
    int own;
    int start;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SHIFT FAIL: no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SHIFT FAIL: cannot open %0s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d %d %d %d", chain, clock, flops, inversions, own, start) == 6 && chain < CHAINS) begin
        length[chain] = flops;
        inverted[chain] = inversions % 2;
        on_ring[chain] = clock == "ring_clk";
        if (flops > longest) longest = flops;
        loaded++;
      end
    end
    $fclose(file);
    if (loaded != CHAINS) begin
      $display("SHIFT FAIL: %0d of %0d chains in %0s", loaded, CHAINS, path);
      $finish;
    end

    // A different pseudo-random pattern for each chain, so that two chains
    // swapped at equal length still fail
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9e3779b9 ^ (i * 32'h85ebca6b);
      for (int b = 0; b < PATTERN; b++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][b] = state[0];
      end
      bad_bit[i] = -1;
    end
  end

  // Clocks at the shift rate, ring_clk at an offset as it is asynchronous
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // At the falling edge before rising edge n, bit n goes in and scan_out
  // shows bit n - length, after that bit has passed every flop of the chain.
  // The expected stream is the pattern, or its complement for a chain with
  // an odd count of inversions (every SDFH inverts).
  task automatic shift(input bit ring, input int cycle);
    int index;
    logic expected;
    for (int i = 0; i < CHAINS; i++) begin
      if (on_ring[i] == ring) begin
        index = cycle - length[i];
        if (index >= 0 && index < PATTERN && bad_bit[i] < 0) begin
          expected = pattern[i][index] ^ inverted[i];
          if (scan_out[i] !== expected) begin
            bad_bit[i] = index;
            bad_value[i] = scan_out[i];
          end
        end
        scan_in[i] = cycle < PATTERN ? pattern[i][cycle] : 1'b0;
      end
    end
  endtask

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(negedge core_clk) begin
    if (loaded == CHAINS) begin
      shift(1'b0, core_cycle);
      core_cycle++;
    end
  end

  always @(negedge ring_clk) begin
    if (loaded == CHAINS) begin
      shift(1'b1, ring_cycle);
      ring_cycle++;
    end
  end

  // Verdict
  initial begin : verdict
    int failed;
    wait (loaded == CHAINS);
    wait (core_cycle > longest + PATTERN && ring_cycle > longest + PATTERN);
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (bad_bit[i] < 0) begin
        $display("PASS  chain %0d: %0d bits back after %0d %0s cycles%0s", i, PATTERN, length[i],
                 on_ring[i] ? "ring_clk" : "core_clk", inverted[i] ? ", inverted" : "");
      end else begin
        failed++;
        $display("FAIL  chain %0d: bit %0d of %0d came back as %b after %0d %0s cycles, expected %b", i, bad_bit[i], PATTERN,
                 bad_value[i], length[i] + bad_bit[i], on_ring[i] ? "ring_clk" : "core_clk",
                 pattern[i][bad_bit[i]] ^ inverted[i]);
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
