// Scaler against the reference model's vectors, checked exactly three cycles after each input
module scaler_tb;

  localparam int MAX_CYCLES = 1 << 18;

  logic clk;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Vectors
  logic [187:0] stimulus [MAX_CYCLES];
  logic [107:0] expected [MAX_CYCLES];
  logic [31:0]  count [1];
  int           cycles;
  string        directory;
  string        expected_file;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/unit_scaler";
    if (!$value$plusargs("expected=%s", expected_file)) expected_file = "scaler_expected.hex";
    $readmemh({directory, "/scaler_count.hex"}, count);
    cycles = count[0];
    if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "bad cycle count %0d", cycles);
    $readmemh({directory, "/scaler_stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({directory, "/", expected_file}, expected, 0, cycles - 1);
  end

  // Device under test
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic [1:0]   in_format = '0;
  logic         in_int16;
  logic         in_int32;
  logic         in_float;
  logic         in_wide;
  logic [4:0]   in_booth_one = '0;
  logic [4:0]   in_booth_two = '0;
  logic [3:0]   in_booth_negative = '0;
  logic [6:0]   in_constant = '0;
  logic [9:0]   in_constant_negative = '0;
  logic [9:0]   in_shift = '0;
  logic         q_valid;
  logic         q_first;
  logic         q_last;
  logic [95:0]  q_data;
  logic [8:0]   q_peak;
  logic         q_nonzero;
  logic         busy;

  assign in_int16 = in_format == 2'd0;
  assign in_float = in_format == 2'd2;
  assign in_int32 = !in_int16 && !in_float;
  assign in_wide = !in_int16;

  nce_scaler u_scaler (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .in_valid             (in_valid),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_data              (in_data),
    .in_int16             (in_int16),
    .in_int32             (in_int32),
    .in_float             (in_float),
    .in_wide              (in_wide),
    .in_booth_one         (in_booth_one),
    .in_booth_two         (in_booth_two),
    .in_booth_negative    (in_booth_negative),
    .in_constant          (in_constant),
    .in_constant_negative (in_constant_negative),
    .in_shift             (in_shift),
    .q_valid              (q_valid),
    .q_first              (q_first),
    .q_last               (q_last),
    .q_data               (q_data),
    .q_peak               (q_peak),
    .q_nonzero            (q_nonzero),
    .busy                 (busy)
  );

  // Drive and check on the falling edge, away from the sampling edge
  int errors = 0;
  int checked = 0;

  task automatic report(input int index, input string what);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH cycle %0d: %s", index, what);
      $display("  stimulus %h", stimulus[index]);
      $display("  expected %h", expected[index]);
      $display("  got      %h %h %h valid %b first %b last %b",
               q_nonzero, q_peak, q_data, q_valid, q_first, q_last);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycles + 3; cycle++) begin
      @(negedge clk);

      if (cycle < cycles) begin
        in_valid  = stimulus[cycle][145];
        in_first  = stimulus[cycle][144];
        in_last   = stimulus[cycle][143];
        in_format = stimulus[cycle][142:141];
        in_data   = stimulus[cycle][127:0];
        {in_shift, in_constant_negative, in_constant, in_booth_negative, in_booth_two, in_booth_one}
          = stimulus[cycle][186:146];
      end else begin
        in_valid = 1'b0;
      end

      if (cycle >= 3) begin
        automatic int index = cycle - 3;
        automatic logic valid = stimulus[index][145];
        if (q_valid !== valid) begin
          report(index, "q_valid");
        end else if (valid) begin
          checked++;
          if (q_first !== stimulus[index][144] || q_last !== stimulus[index][143]) begin
            report(index, "first or last tag");
          end
          if (q_data !== expected[index][95:0]) begin
            report(index, "scaled data");
          end
          if (q_nonzero !== expected[index][105]) begin
            report(index, "nonzero flag");
          end else if (q_nonzero && q_peak !== expected[index][104:96]) begin
            report(index, "peak");
          end
        end
      end
    end

    @(negedge clk);
    if (busy !== 1'b0) begin
      report(cycles - 1, "busy after the last group");
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS scaler: %0d groups in %0d cycles", checked, cycles);
    end else begin
      $display("FAIL scaler: %0d errors in %0d groups", errors, checked);
      $fatal(1, "scaler mismatch");
    end
    $finish;
  end

endmodule
