// Sizer, coder and packer against the reference model's vectors
module nce_unit_tb;

  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_GROUPS = 64 * MAX_BLOCKS;
  localparam int MAX_WORDS  = 28 * MAX_BLOCKS;
  localparam int TIMEOUT    = 400 * MAX_BLOCKS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always #1 clk = ~clk;

  // Vectors
  logic [119:0] stimulus [MAX_GROUPS];
  logic [7:0]   delays   [MAX_BLOCKS];
  logic [31:0]  results  [MAX_BLOCKS];
  logic [119:0] chunks   [MAX_GROUPS];
  logic [256:0] words    [MAX_WORDS];
  logic [31:0]  counts   [2];
  int           blocks;
  int           word_count;
  int           bits_offset;
  string        directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/unit";
    if (!$value$plusargs("bits_offset=%d", bits_offset)) bits_offset = 0;
    if ($test$plusargs("dump")) begin
      $dumpfile({directory, "/nce_unit_tb.vcd"});
      $dumpvars;
    end
    $readmemh({directory, "/counts.hex"}, counts);
    blocks     = counts[0];
    word_count = counts[1];
    if (blocks < 1 || blocks > MAX_BLOCKS) $fatal(1, "bad block count %0d", blocks);
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, 64 * blocks - 1);
    $readmemh({directory, "/delays.hex"}, delays, 0, blocks - 1);
    $readmemh({directory, "/results.hex"}, results, 0, blocks - 1);
    $readmemh({directory, "/chunks.hex"}, chunks, 0, 64 * blocks - 1);
    $readmemh({directory, "/words.hex"}, words, 0, word_count - 1);
  end

  // Devices under test
  logic         q_valid;
  logic         q_first;
  logic         q_last;
  logic [95:0]  q_data;
  logic [8:0]   q_peak;
  logic         q_nonzero;
  logic [3:0]   q_vmask;
  logic         res_valid;
  logic [1:0]   res_version;
  logic [12:0]  res_bits;
  logic [8:0]   res_peak;
  logic         res_zero;
  logic         sizer_busy;

  logic         job_valid;
  logic [1:0]   job_version;
  logic         job_half;
  logic [12:0]  job_bits;
  logic         job_take;
  logic         rd_en;
  logic         rd_half;
  logic [5:0]   rd_row;
  logic [95:0]  rd_data;
  logic         ch_valid;
  logic         ch_first;
  logic         ch_last;
  logic [6:0]   ch_len;
  logic [111:0] ch_data;
  logic [12:0]  ch_bits;
  logic         coder_busy;

  logic         w_valid;
  logic [255:0] w_data;
  logic         w_last;
  logic         packer_busy;

  nce_sizer u_sizer (
    .clk (clk), .rst (rst), .test_mode (test_mode),
    .q_valid (q_valid), .q_first (q_first), .q_last (q_last), .q_data (q_data),
    .q_peak (q_peak), .q_nonzero (q_nonzero), .q_vmask (q_vmask),
    .res_valid (res_valid), .res_version (res_version), .res_bits (res_bits),
    .res_peak (res_peak), .res_zero (res_zero), .busy (sizer_busy)
  );

  nce_coder u_coder (
    .clk (clk), .rst (rst), .test_mode (test_mode),
    .job_valid (job_valid), .job_version (job_version), .job_half (job_half),
    .job_bits (job_bits), .job_take (job_take),
    .rd_en (rd_en), .rd_half (rd_half), .rd_row (rd_row), .rd_data (rd_data),
    .ch_valid (ch_valid), .ch_first (ch_first), .ch_last (ch_last), .ch_len (ch_len),
    .ch_data (ch_data), .ch_bits (ch_bits), .busy (coder_busy)
  );

  nce_packer u_packer (
    .clk (clk), .rst (rst), .test_mode (test_mode),
    .ch_valid (ch_valid), .ch_first (ch_first), .ch_last (ch_last), .ch_len (ch_len),
    .ch_data (ch_data), .ch_bits (ch_bits),
    .w_valid (w_valid), .w_data (w_data), .w_last (w_last), .busy (packer_busy)
  );

  int cycle;
  int errors;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    cycle  = 0;
    errors = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // Group driver
  // Block b may start only once the coder has taken block b - 2, which
  // frees the staging half that b overwrites.
  int line;
  int gap_count;
  int taken;
  int started;

  always @(posedge clk) begin
    logic [119:0] entry;
    logic         may_start;
    q_valid <= 1'b0;
    if (rst) begin
      line      <= 0;
      gap_count <= 0;
      started   <= 0;
    end else if (line < 64 * blocks) begin
      entry     = stimulus[line];
      may_start = !entry[111] || started < 2 || taken >= started - 1;
      if (gap_count < int'(entry[119:112])) begin
        gap_count <= gap_count + 1;
      end else if (may_start) begin
        q_valid   <= 1'b1;
        q_first   <= entry[111];
        q_last    <= entry[110];
        q_vmask   <= entry[109:106];
        q_nonzero <= entry[105];
        q_peak    <= entry[104:96];
        q_data    <= entry[95:0];
        line      <= line + 1;
        gap_count <= 0;
        if (entry[111]) started <= started + 1;
      end
    end
  end

  // Staging model
  logic [95:0] staging [2][64];
  int          input_block;
  int          input_group;
  int          last_cycle [MAX_BLOCKS];

  always @(posedge clk) begin
    if (rst) begin
      input_block <= 0;
      input_group <= 0;
    end else if (q_valid) begin
      if (q_first != (input_group == 0) || q_last != (input_group == 63)) begin
        $error("driver tags out of step at block %0d group %0d", input_block, input_group);
        errors <= errors + 1;
      end
      staging[input_block % 2][input_group] <= q_data;
      input_group <= (input_group + 1) % 64;
      if (q_last) begin
        last_cycle[input_block] <= cycle;
        input_block <= input_block + 1;
      end
    end
    if (rd_en) begin
      rd_data <= staging[rd_half][rd_row];
    end
  end

  // Sizer results and the job queue
  int          result_count;
  int          job_tail;
  logic [1:0]  queue_version [MAX_BLOCKS];
  logic [12:0] queue_bits    [MAX_BLOCKS];
  int          queue_ready   [MAX_BLOCKS];

  always @(posedge clk) begin
    logic [31:0] expected;
    if (rst) begin
      result_count <= 0;
      job_tail     <= 0;
    end else if (res_valid) begin
      expected = results[result_count];
      if (result_count >= blocks) begin
        $error("sizer result for block %0d beyond the vectors", result_count);
        errors <= errors + 1;
      end else if ({res_zero, res_peak, res_bits, res_version} != expected[24:0]) begin
        $error("block %0d sizer: version %0d bits %0d peak %0d zero %0d, expected version %0d bits %0d peak %0d zero %0d",
               result_count, res_version, res_bits, $signed(res_peak), res_zero,
               expected[1:0], expected[14:2], $signed(expected[23:15]), expected[24]);
        errors <= errors + 1;
      end
      if (cycle - last_cycle[result_count] != 6) begin
        $error("block %0d sizer result %0d cycles after the last group, not 6", result_count,
               cycle - last_cycle[result_count]);
        errors <= errors + 1;
      end
      queue_version[job_tail] <= res_version;
      queue_bits[job_tail]    <= res_bits + 13'(bits_offset);
      queue_ready[job_tail]   <= cycle + int'(delays[result_count]);
      job_tail                <= job_tail + 1;
      result_count            <= result_count + 1;
    end
  end

  assign job_valid   = !rst && taken < job_tail && cycle >= queue_ready[taken];
  assign job_version = queue_version[taken];
  assign job_half    = taken[0];
  assign job_bits    = queue_bits[taken];

  always @(posedge clk) begin
    if (rst) begin
      taken <= 0;
    end else if (job_take) begin
      if (!job_valid) begin
        $error("job taken without a job");
        errors <= errors + 1;
      end
      taken <= taken + 1;
    end
  end

  // Coder chunks
  int chunk_count;

  always @(posedge clk) begin
    logic [119:0] expected;
    if (rst) begin
      chunk_count <= 0;
    end else if (ch_valid) begin
      expected = chunks[chunk_count];
      if (chunk_count >= 64 * blocks) begin
        $error("chunk %0d beyond the vectors", chunk_count);
        errors <= errors + 1;
      end else if (ch_len != expected[118:112] || ch_data != expected[111:0]
                   || ch_first != (chunk_count % 64 == 0) || ch_last != (chunk_count % 64 == 63)) begin
        $error("block %0d group %0d chunk: length %0d data %h, expected length %0d data %h",
               chunk_count / 64, chunk_count % 64, ch_len, ch_data, expected[118:112], expected[111:0]);
        errors <= errors + 1;
      end
      if (ch_first && ch_bits != 13'(results[chunk_count / 64][14:2] + 13'(bits_offset))) begin
        $error("block %0d chunk bits %0d", chunk_count / 64, ch_bits);
        errors <= errors + 1;
      end
      chunk_count <= chunk_count + 1;
    end
  end

  // Packet words
  int packet_words;
  int packet_count;

  always @(posedge clk) begin
    if (rst) begin
      packet_words <= 0;
      packet_count <= 0;
    end else if (w_valid) begin
      if (packet_words >= word_count) begin
        $error("word %0d beyond the vectors", packet_words);
        errors <= errors + 1;
      end else if ({w_last, w_data} != words[packet_words]) begin
        $error("packet %0d word %0d: last %0d data %h, expected last %0d data %h",
               packet_count, packet_words, w_last, w_data, words[packet_words][256],
               words[packet_words][255:0]);
        errors <= errors + 1;
      end
      packet_words <= packet_words + 1;
      if (w_last) packet_count <= packet_count + 1;
    end
  end

  // Coverage of the corner cases
  int   adjacent_blocks;
  int   adjacent_jobs;
  int   tail_meets_block;
  int   exact_words;
  int   exact_ends;
  int   gaps;
  logic previous_last;

  always @(posedge clk) begin
    if (rst) begin
      adjacent_blocks  <= 0;
      adjacent_jobs    <= 0;
      tail_meets_block <= 0;
      exact_words      <= 0;
      exact_ends       <= 0;
      gaps             <= 0;
      previous_last    <= 1'b0;
    end else begin
      previous_last <= q_valid & q_last;
      if (q_valid && q_first && previous_last) adjacent_blocks <= adjacent_blocks + 1;
      if (!q_valid && input_group != 0) gaps <= gaps + 1;
      if (job_take && rd_en) adjacent_jobs <= adjacent_jobs + 1;
      if (u_packer.tail_pending && u_packer.place_valid) tail_meets_block <= tail_meets_block + 1;
      if (ch_valid && u_packer.fill == 9'd256) exact_words <= exact_words + 1;
      if (ch_valid && ch_last && ch_len == 7'd0 && u_packer.fill == 9'd256) exact_ends <= exact_ends + 1;
    end
  end

  // End of run
  initial begin
    wait (!rst);
    while (packet_count < blocks && cycle < TIMEOUT && errors < 20) @(posedge clk);
    repeat (20) @(posedge clk);
    if (packet_count != blocks || packet_words != word_count) begin
      $error("%0d of %0d packets and %0d of %0d words after %0d cycles",
             packet_count, blocks, packet_words, word_count, cycle);
      errors = errors + 1;
    end
    if (result_count != blocks || chunk_count != 64 * blocks) begin
      $error("%0d results and %0d chunks for %0d blocks", result_count, chunk_count, blocks);
      errors = errors + 1;
    end
    if (sizer_busy || coder_busy || packer_busy) begin
      $error("units still busy at the end");
      errors = errors + 1;
    end
    $display("cases: %0d adjacent blocks, %0d gap cycles, %0d adjacent jobs, %0d tail words meeting a block, %0d chunks after an exactly full word, %0d of them empty and last",
             adjacent_blocks, gaps, adjacent_jobs, tail_meets_block, exact_words, exact_ends);
    if (adjacent_blocks == 0 || gaps == 0 || adjacent_jobs == 0 || tail_meets_block == 0 || exact_words == 0
        || exact_ends == 0) begin
      $error("a corner case was never reached");
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "unit test failed");
    end
    $display("PASS %0d blocks, %0d chunks, %0d words in %0d cycles",
             blocks, chunk_count, packet_words, cycle);
    $finish;
  end

endmodule
