// The current accumulator bank and release 2.0's run on the same random inputs, and their read_data must
// match on every clock edge. Render phases send requests with bubbles to a few words, so that forwarding
// crosses cycles with stopped stage clocks, and drains, clears and core resets come between them.
`timescale 1ns/1ps

module bank_lockstep_tb;

  localparam real PERIOD       = 6.0;
  localparam int  REPORT_LIMIT = 20;
  localparam int  MINIMUM_HITS = 50;
  localparam int  WORDS        = 256;

  // Run selection. With +reset_after_idle a reset in a render phase or a
  // drain comes two idle cycles after the last request or read, when no read
  // data is on its way to read_data.
  int unsigned seed;
  longint      run_cycles;
  bit          reset_after_idle;

  // Bank ports
  logic        clk;
  logic        rst_n;
  logic        request_valid;
  logic [7:0]  request_addr;
  logic [11:0] request_low;
  logic [11:0] request_high;
  logic        sweep_read;
  logic [7:0]  sweep_read_addr;
  logic        sweep_write;
  logic [7:0]  sweep_write_addr;
  logic [31:0] read_data;
  logic [31:0] release_read_data;

  current_render_bank u_current (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .request_valid    (request_valid),
    .request_addr     (request_addr),
    .request_low      (request_low),
    .request_high     (request_high),
    .sweep_read       (sweep_read),
    .sweep_read_addr  (sweep_read_addr),
    .sweep_write      (sweep_write),
    .sweep_write_addr (sweep_write_addr),
    .read_data        (read_data)
  );

  ref_render_bank u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_addr     (request_addr),
    .request_low      (request_low),
    .request_high     (request_high),
    .sweep_read       (sweep_read),
    .sweep_read_addr  (sweep_read_addr),
    .sweep_write      (sweep_write),
    .sweep_write_addr (sweep_write_addr),
    .read_data        (release_read_data)
  );

  // Clock and edge count
  longint edges;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edges++;
  end

  // Errors
  int     error_count;
  longint differences;

  // Only the first REPORT_LIMIT messages are printed, except in the summary
  function automatic void fail(string message, bit summary = 1'b0);
    error_count++;
    if (error_count <= REPORT_LIMIT || summary) begin
      $display("BENCH FAIL at %0t, edge %0d: %s", $realtime, edges, message);
      $error("%s", message);
    end
  endfunction

  // Lockstep compare, a quarter period after every edge from the first reset on
  // A reset clears read_done, so the current bank's read data register keeps
  // its word until the edge after the next read, where release 2.0's took the
  // SRAM output on every edge. Nothing reads the register in that time, so
  // the compare waits for that capture.
  bit     armed;
  bit     holding;
  longint compared_edges;
  longint skipped_edges;
  longint reset_edge;

  always @(negedge rst_n) begin
    armed      = 1'b1;
    holding    = 1'b1;
    reset_edge = edges;
  end

  always @(posedge clk) begin
    if (u_current.u_ram.read_done) begin
      holding = 1'b0;
    end
  end

  always @(clk) begin
    if (armed && holding) begin
      skipped_edges++;
    end else if (armed) begin
      #(PERIOD / 4.0);
      compared_edges++;
      if (read_data !== release_read_data) begin
        differences++;
        fail($sformatf("lockstep: read_data is %h, release 2.0 has %h, last core reset at edge %0d", read_data,
                       release_read_data, reset_edge));
      end
    end
  end

  // Bench sums of every word, cleared by the sweeps
  logic [15:0] sum_low  [WORDS];
  logic [15:0] sum_high [WORDS];
  longint      saturated_requests;

  // Requests of the last four cycles since the last reset, newest first
  bit         recent_valid [4];
  logic [7:0] recent_addr  [4];

  // Forwarding cases: distance 1 to 4 to the newest request to the same word,
  // with no bubble or with at least one bubble among the cycles between
  longint forward_hits [1:4][2];
  longint requests;
  longint gap_counts [7];

  // Sweep reads awaiting their data
  typedef struct {
    longint      due;
    logic [7:0]  addr;
    logic [31:0] expected;
    bit          last_sweep;
  } read_check_t;

  read_check_t read_checks [$];
  bit          last_sweep;
  longint      drain_words;
  longint      sum_differences;
  int          final_words;
  int          final_differences;

  // Phase and reset counts
  int render_phases;
  int drain_sweeps;
  int clear_sweeps;
  int render_resets;
  int drain_resets;
  int clear_resets;
  int idle_resets;

  // One cycle of inputs, set at the falling edge for the next rising edge.
  // Ports that are not in use get random values.
  function automatic void drive(bit valid, logic [7:0] addr, logic [11:0] low, logic [11:0] high, bit read,
                                logic [7:0] read_address, bit write, logic [7:0] write_address);
    int          distance;
    bit          bubble;
    logic [16:0] low_sum;
    logic [16:0] high_sum;

    request_valid    = valid;
    request_addr     = valid ? addr : 8'($urandom);
    request_low      = valid ? low : 12'($urandom);
    request_high     = valid ? high : 12'($urandom);
    sweep_read       = read;
    sweep_read_addr  = read ? read_address : 8'($urandom);
    sweep_write      = write;
    sweep_write_addr = write ? write_address : 8'($urandom);

    // Forwarding case
    if (valid) begin
      requests++;
      distance = 0;
      bubble   = 1'b0;
      for (int d = 1; d <= 4 && distance == 0; d++) begin
        if (recent_valid[d - 1] && recent_addr[d - 1] == addr) begin
          distance = d;
        end else if (!recent_valid[d - 1]) begin
          bubble = 1'b1;
        end
      end
      if (distance != 0) begin
        forward_hits[distance][bubble]++;
      end

      low_sum  = 17'(sum_low[addr]) + 17'(low);
      high_sum = 17'(sum_high[addr]) + 17'(high);
      if (low_sum[16] || high_sum[16]) begin
        saturated_requests++;
      end
      sum_low[addr]  = low_sum[16] ? 16'hFFFF : low_sum[15:0];
      sum_high[addr] = high_sum[16] ? 16'hFFFF : high_sum[15:0];
    end

    for (int d = 3; d > 0; d--) begin
      recent_valid[d] = recent_valid[d - 1];
      recent_addr[d]  = recent_addr[d - 1];
    end
    recent_valid[0] = valid;
    recent_addr[0]  = addr;

    // The data of a read issued at edge n is in read_data after edge n + 2
    if (read) begin
      read_checks.push_back('{due: edges + 3, addr: read_address,
                              expected: {sum_high[read_address], sum_low[read_address]}, last_sweep: last_sweep});
    end

    if (write) begin
      sum_low[write_address]  = '0;
      sum_high[write_address] = '0;
    end
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      drive(1'b0, '0, '0, '0, 1'b0, '0, 1'b0, '0);
    end
  endtask

  // Drain data against the bench sums, and in the last sweep against release 2.0
  always @(posedge clk) begin
    #(PERIOD / 4.0);
    while (read_checks.size() > 0 && read_checks[0].due <= edges) begin
      if (read_checks[0].due == edges) begin
        drain_words++;
        if (read_data !== read_checks[0].expected) begin
          sum_differences++;
          fail($sformatf("word %0d reads %h, the bench sum is %h", read_checks[0].addr, read_data,
                         read_checks[0].expected));
        end
        if (read_checks[0].last_sweep) begin
          final_words++;
          if (read_data !== release_read_data) begin
            final_differences++;
            fail($sformatf("last sweep: word %0d is %h, release 2.0 has %h", read_checks[0].addr, read_data,
                           release_read_data));
          end
        end
      end else begin
        fail($sformatf("read check of word %0d missed its edge", read_checks[0].addr), 1'b1);
      end
      void'(read_checks.pop_front());
    end
  end

  // Core reset of length cycles. Requests and reads in flight are dropped.
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    drive(1'b0, '0, '0, '0, 1'b0, '0, 1'b0, '0);
    recent_valid = '{default: 1'b0};
    read_checks.delete();
    idle_cycles(length - 1);
    @(negedge clk);
    rst_n = 1'b1;
    drive(1'b0, '0, '0, '0, 1'b0, '0, 1'b0, '0);
  endtask

  // Cycle of a sweep at which a core reset cuts it, or -1
  function automatic int reset_point(bit forced);
    return (forced || $urandom_range(0, 9) == 0) ? int'($urandom_range(8, 248)) : -1;
  endfunction

  // Clear as after reset: writes only, from word 0 on. A clear cut by a reset
  // starts again.
  task automatic clear_sweep();
    int cut;

    forever begin
      clear_sweeps++;
      cut = reset_point(1'b0);
      for (int a = 0; a < WORDS; a++) begin
        if (a == cut) begin
          break;
        end
        @(negedge clk);
        drive(1'b0, '0, '0, '0, 1'b0, '0, 1'b1, 8'(a));
      end
      if (cut < 0) begin
        break;
      end
      clear_resets++;
      core_reset($urandom_range(1, 3));
    end
  endtask

  // Drain: each word is read, then cleared one cycle later. Returns 0 when
  // a reset cut it, after the clear that follows.
  task automatic drain_sweep(bit forced_reset, output bit completed);
    int cut;

    drain_sweeps++;
    cut = last_sweep ? -1 : reset_point(forced_reset);
    for (int a = 0; a <= WORDS; a++) begin
      if (a == cut) begin
        break;
      end
      @(negedge clk);
      drive(1'b0, '0, '0, '0, a < WORDS, 8'(a), a > 0, 8'(a - 1));
    end
    completed = cut < 0;
    if (!completed) begin
      drain_resets++;
      if (reset_after_idle) begin
        idle_cycles(2);
      end
      core_reset($urandom_range(1, 3));
      clear_sweep();
    end
  endtask

  // Gap before a request: 0 to 4 cycles and longer ones, half of them none
  // in a dense phase
  function automatic int draw_gap(bit dense);
    int pick;

    if (dense && $urandom_range(0, 1) == 0) return 0;
    pick = $urandom_range(0, 99);
    if (pick < 34) return 0;
    if (pick < 50) return 1;
    if (pick < 64) return 2;
    if (pick < 76) return 3;
    if (pick < 87) return 4;
    if (pick < 95) return $urandom_range(5, 8);
    return $urandom_range(9, 40);
  endfunction

  // Contribution of one bin: small, mixed or near the 12-bit limit
  function automatic logic [11:0] draw_value(int profile);
    int pick;

    pick = $urandom_range(0, 99);
    case (profile)
      0: return 12'($urandom_range(0, 63));
      1: begin
        if (pick < 60) return 12'($urandom_range(0, 255));
        if (pick < 90) return 12'($urandom);
        return 12'($urandom_range(4032, 4095));
      end
      default: begin
        if (pick < 80) return 12'($urandom_range(3968, 4095));
        return 12'($urandom);
      end
    endcase
  endfunction

  // Render phase. Returns 0 when a reset cut it, after the clear that follows.
  task automatic render_phase(bit forced_reset, output bit completed);
    int         length;
    int         cut;
    int         word_count;
    logic [7:0] words [4];
    int         profile;
    bit         dense;
    int         gap;
    int         cycle;
    bit         first;
    logic [7:0] addr;

    render_phases++;
    length     = $urandom_range(50, 2000);
    cut        = (forced_reset || $urandom_range(0, 9) == 0) ? int'($urandom_range(10, length - 10)) : -1;
    word_count = ($urandom_range(0, 9) == 0) ? WORDS : $urandom_range(1, 4);
    foreach (words[n]) begin
      words[n] = 8'($urandom);
    end
    profile = $urandom_range(0, 9);
    profile = (profile < 5) ? 0 : (profile < 8) ? 1 : 2;
    dense   = $urandom_range(0, 2) == 0;

    cycle = 0;
    first = 1'b1;
    while (cycle < length && cycle != cut) begin
      gap = draw_gap(dense);
      if (!first) begin
        gap_counts[gap < 5 ? gap : gap < 9 ? 5 : 6]++;
      end
      first = 1'b0;
      for (int n = 0; n < gap && cycle < length && cycle != cut; n++) begin
        idle_cycles(1);
        cycle++;
      end
      if (cycle < length && cycle != cut) begin
        addr = (word_count == WORDS) ? 8'($urandom) : words[$urandom_range(0, word_count - 1)];
        @(negedge clk);
        drive(1'b1, addr, draw_value(profile), draw_value(profile), 1'b0, '0, 1'b0, '0);
        cycle++;
      end
    end

    completed = cycle != cut;
    if (!completed) begin
      render_resets++;
      if (reset_after_idle) begin
        idle_cycles(2);
      end
      core_reset($urandom_range(1, 3));
      clear_sweep();
    end
  endtask

  // Run
  bit completed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 300000;
    end
    reset_after_idle = $test$plusargs("reset_after_idle");
    process::self().srandom(seed);

    // Reset from the start, released after three edges
    rst_n = 1'b1;
    drive(1'b0, '0, '0, '0, 1'b0, '0, 1'b0, '0);
    #1.0;
    rst_n = 1'b0;
    idle_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    drive(1'b0, '0, '0, '0, 1'b0, '0, 1'b0, '0);
    clear_sweep();

    // The first render phase and the first drain are cut by a reset
    while (edges < run_cycles) begin
      idle_cycles($urandom_range(3, 12));
      render_phase(render_phases == 0, completed);
      if (!completed) begin
        continue;
      end
      idle_cycles($urandom_range(3, 12));
      drain_sweep(drain_resets == 0, completed);
      if (completed && $urandom_range(0, 19) == 0) begin
        idle_cycles($urandom_range(3, 12));
        idle_resets++;
        core_reset($urandom_range(1, 3));
        clear_sweep();
      end
    end

    idle_cycles($urandom_range(3, 12));
    last_sweep = 1'b1;
    drain_sweep(1'b0, completed);
    idle_cycles(8);
    report();
    $finish;
  end

  // Summary
  task automatic report();
    string names [7] = '{"0", "1", "2", "3", "4", "5-8", "9-40"};
    string line;

    $display("BANK LOCKSTEP seed %0d: %0d edges, %0d compared, %0d between a reset and its first read, %0d render phases, %0d drains, %0d clears",
             seed, edges, compared_edges, skipped_edges, render_phases, drain_sweeps, clear_sweeps);
    $display("BANK LOCKSTEP core resets: %0d in a render phase, %0d in a drain, %0d in a clear, %0d between phases%s",
             render_resets, drain_resets, clear_resets, idle_resets,
             reset_after_idle ? ", each after two idle cycles" : "");
    line = "";
    foreach (gap_counts[n]) begin
      line = {line, $sformatf(" %s: %0d", names[n], gap_counts[n])};
    end
    $display("BANK LOCKSTEP %0d requests, gaps in cycles%s", requests, line);
    $display("BANK LOCKSTEP %0d requests saturated a bin", saturated_requests);
    $display("BANK LOCKSTEP forwarding hits   distance 1   distance 2   distance 3   distance 4");
    $display("BANK LOCKSTEP   no bubble     %12d %12d %12d %12d", forward_hits[1][0], forward_hits[2][0],
             forward_hits[3][0], forward_hits[4][0]);
    $display("BANK LOCKSTEP   bubble        %12s %12d %12d %12d", "-", forward_hits[2][1], forward_hits[3][1],
             forward_hits[4][1]);
    $display("BANK LOCKSTEP %0d drain words read, %0d off the bench sums", drain_words, sum_differences);
    $display("BANK LOCKSTEP last sweep: %0d words, %0d differ from release 2.0", final_words, final_differences);

    // Distance 1 has no cycle between, so it has no bubble case
    for (int d = 1; d <= 4; d++) begin
      for (int b = 0; b < 2; b++) begin
        if (!(d == 1 && b == 1) && forward_hits[d][b] < MINIMUM_HITS) begin
          fail($sformatf("coverage: distance %0d %s has %0d hits, below %0d", d, b ? "with a bubble" : "without",
                         forward_hits[d][b], MINIMUM_HITS), 1'b1);
        end
      end
    end
    if (saturated_requests < MINIMUM_HITS) begin
      fail($sformatf("coverage: %0d saturating requests, below %0d", saturated_requests, MINIMUM_HITS), 1'b1);
    end
    foreach (gap_counts[n]) begin
      if (gap_counts[n] < MINIMUM_HITS) begin
        fail($sformatf("coverage: %0d gaps of %s cycles, below %0d", gap_counts[n], names[n], MINIMUM_HITS), 1'b1);
      end
    end
    if (render_resets == 0 || drain_resets == 0) begin
      fail("no core reset in a render phase or in a drain", 1'b1);
    end
    if (compared_edges == 0 || final_words != WORDS) begin
      fail($sformatf("%0d edges compared and %0d words in the last sweep", compared_edges, final_words), 1'b1);
    end

    if (differences == 0) begin
      $display("BANK LOCKSTEP PASS: %0d edges compared, no difference", compared_edges);
    end else begin
      $display("BANK LOCKSTEP FAIL: %0d edges compared, %0d differences", compared_edges, differences);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
  endtask

endmodule
