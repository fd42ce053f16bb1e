// Self-checking top-level testbench of qht_top
`timescale 1ns/1ps

module qht_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int CAND_DEPTH = 8192;
  localparam int EVENT_DEPTH = 2048;
  localparam int COUNTERS = 12;
  localparam int PREAMBLE = 8;
  localparam int QUIET_CYCLES = 400;
  localparam int OUTPUT_TIMEOUT = 8000;
  localparam int RESET_MIN = 4;
  localparam int RESERVE_WORDS = 10;
  localparam real TCK_PERIOD = 40.0;
  localparam real TCK_OFFSET = 7.3;
  localparam logic [31:0] IDCODE_VALUE = 32'h2514_8001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef enum int {CONSUME_EVERY, CONSUME_RANDOM, CONSUME_RESERVE, CONSUME_STALL} consume_t;

  string counter_name [COUNTERS] = '{"STUBS0", "STUBS1", "PERR0", "PERR1", "EVENTS", "ABORTS",
                                     "DISCARDS", "CAND_IN", "CAND_LOST", "CAP_DROP", "STALE", "CAND_OUT"};

  `include "qht_dut.svh"

  // run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 0.7407;
  int fitter_words = 32;
  int max_cycles = 0;
  logic [3:0] fault_mask = 4'b0010;
  consume_t consume_mode [2] = '{CONSUME_EVERY, CONSUME_EVERY};

  // verdict
  int cycle = 0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  function automatic void fail(string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // stop at the tenth error so that a broken design gives a short log
  always @(posedge clk)
    if (errors >= 10)
      finish_bench();

  // core clock
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // TAP clock, free running from an offset that is no multiple of the core clock
  initial begin
    #(TCK_OFFSET);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0) tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // watchdog
  initial begin
    #1;
    max_cycles = test_name == "reset_tap" ? 600000 : 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    repeat (max_cycles) @(posedge clk);
    fail($sformatf("watchdog: no verdict after %0d cycles", max_cycles));
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Case files

  logic [132:0] stim [STIM_DEPTH];
  logic [448:0] cand_line [CAND_DEPTH];
  logic [32:0] event_line [EVENT_DEPTH];
  logic [17:0] status_line [COUNTERS];
  string case_files [4] = '{"stim.hex", "cand.hex", "events.hex", "status.hex"};
  int stim_count = 0;
  int cand_count = 0;
  int event_count = 0;

  bit cand_used [CAND_DEPTH];
  bit relaxed [EVENT_DEPTH];
  int event_first [EVENT_DEPTH];
  int event_got [EVENT_DEPTH];
  int event_end [EVENT_DEPTH];
  int input_start [256];
  bit input_paired [256];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int first;
    folder = {cases_dir, "/", name};
    foreach (stim[i])
      stim[i] = {1'b1, 132'h0};
    foreach (cand_line[i])
      cand_line[i] = {1'b1, 448'h0};
    foreach (event_line[i])
      event_line[i] = {1'b1, 32'h0};
    foreach (status_line[i])
      status_line[i] = {1'b1, 17'h0};
    foreach (cand_used[i])
      cand_used[i] = 1'b0;
    foreach (event_got[i]) begin
      event_got[i] = 0;
      event_end[i] = -1;
      event_first[i] = 0;
      relaxed[i] = 1'b0;
    end
    foreach (input_start[i]) begin
      input_start[i] = -1;
      input_paired[i] = 1'b0;
    end

    foreach (case_files[i])
      if (!file_exists({folder, "/", case_files[i]})) begin
        fail($sformatf("case file %s/%s is missing", folder, case_files[i]));
        finish_bench();
        return;
      end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/cand.hex"}, cand_line);
    $readmemh({folder, "/events.hex"}, event_line);
    $readmemh({folder, "/status.hex"}, status_line);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && !stim[stim_count][132])
      stim_count++;
    cand_count = 0;
    while (cand_count < CAND_DEPTH && !cand_line[cand_count][448])
      cand_count++;
    event_count = 0;
    while (event_count < EVENT_DEPTH && !event_line[event_count][32])
      event_count++;

    // first rst_n fall after the case's opening reset
    core_reset_line = -1;
    for (int i = 1; i < stim_count && core_reset_line < 0; i++)
      if (!stim[i][131] && stim[i - 1][131])
        core_reset_line = i;

    // format checks
    if (stim_count == 0)
      fail($sformatf("%s/stim.hex holds no line", folder));
    for (int i = 0; i < stim_count; i++)
      if (stim[i][128])
        fail($sformatf("%s/stim.hex line %0d: bit 128 is set", folder, i));
    foreach (status_line[i])
      if (status_line[i][17])
        fail($sformatf("%s/status.hex has fewer than %0d lines", folder, COUNTERS));
    first = 0;
    for (int j = 0; j < event_count; j++) begin
      event_first[j] = first;
      first += event_line[j][7:0];
      if (event_line[j][23:16] > event_line[j][15:8] || event_line[j][15:8] > event_line[j][7:0])
        fail($sformatf("%s/events.hex line %0d: bounds %0d..%0d do not fit %0d listed", folder, j,
                       event_line[j][23:16], event_line[j][15:8], event_line[j][7:0]));
    end
    if (first != cand_count)
      fail($sformatf("%s: events.hex lists %0d candidates, cand.hex holds %0d", folder, first, cand_count));
    for (int i = 0; i < cand_count; i++)
      if (cand_line[i][447:446] != 2'b11)
        fail($sformatf("%s/cand.hex line %0d: no header in bits 447:446", folder, i));
    $display("INFO case %s: %0d cycles of stimulus, %0d events, %0d candidates", name, stim_count, event_count, cand_count);
  endtask

  // ---------------------------------------------------------------------------
  // Reset history and ready outputs

  // reset_seen[i] is rst_n as the design sampled it i edges ago
  logic [4:0] reset_seen = '0;
  logic [2:0] ready_last = '0;
  bit bist_hold = 1'b0;

  // ---------------------------------------------------------------------------
  // Stimulus

  int stim_line = -1;
  bit stim_playing = 1'b0;
  bit tap_ready = 1'b1;
  bit trst_with_core_reset = 1'b0;
  int core_reset_line = -1;
  int stall_from = 0;
  int stall_to = 0;
  int stall_both_from = 0;
  int stall_both_to = 0;
  int stim_end_cycle = -1;
  int late_hold = 0;
  int first_stub_line = -1;
  int first_stub_cycle = -1;
  int bus_still = 0;
  int bus_still_in_traffic = 0;
  bit link_ignores_ready = 1'b0;
  int stubs_open [2] = '{0, 0};
  int stubs_closed [2] = '{0, 0};

  task automatic drive_line(logic [131:0] line);
    rst_n_drive <= line[131];
    stub0_valid_drive <= line[130];
    stub1_valid_drive <= line[129];
    stub0_data_drive <= line[127:64];
    stub1_data_drive <= line[63:0];
  endtask

  task automatic drive_idle();
    stub0_valid_drive <= 1'b0;
    stub1_valid_drive <= 1'b0;
    stub0_data_drive <= '0;
    stub1_data_drive <= '0;
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    rst_n_drive <= 1'b0;
    repeat (length) @(posedge clk);
    if (length >= RESET_MIN)
      bist_hold = 1'b0;
    rst_n_drive <= 1'b1;
  endtask

  // Cells that the stubs hit as sent, by the binning rule of the interface
  // specification. The worst case keeps Q0, DQ and every window at reset.
  localparam int COLUMNS = 24;
  localparam int NPHI = qht_pkg::NPHI;
  localparam int RESET_Q0 = -96;
  localparam int RESET_DQ = 8;

  bit cell_hit [8][COLUMNS][NPHI];
  int tag_stubs [8] = '{default: 0};
  int counted_events = 0;
  int fewest_cells = 1 << 30;
  int fewest_stubs = 1 << 30;

  function automatic void note_hits(logic [63:0] word);
    int phi_cell;
    int step;
    int low;
    int phi_index;
    logic [2:0] tag;
    tag = word[61:59];
    tag_stubs[tag]++;
    phi_cell = (int'(word[55:42]) * NPHI) >>> 5;
    step = (int'(word[41:32]) * RESET_DQ) >>> 6;
    low = phi_cell - ((int'(word[41:32]) * RESET_Q0) >>> 6);
    for (int k = 0; k < COLUMNS; k++) begin
      for (int side = 0; side < 2; side++) begin
        phi_index = (low - side * step) >>> 9;
        if (phi_index >= 0 && phi_index < NPHI)
          cell_hit[tag][k][phi_index] = 1'b1;
      end
      low -= step;
    end
  endfunction

  function automatic void close_hits(logic [2:0] tag);
    int cells;
    cells = 0;
    for (int k = 0; k < COLUMNS; k++)
      for (int c = 0; c < NPHI; c++) begin
        cells += cell_hit[tag][k][c];
        cell_hit[tag][k][c] = 1'b0;
      end
    fewest_cells = cells < fewest_cells ? cells : fewest_cells;
    fewest_stubs = tag_stubs[tag] < fewest_stubs ? tag_stubs[tag] : fewest_stubs;
    tag_stubs[tag] = 0;
    counted_events++;
  endfunction

  // first stub of each event as the link sends it, for the latency report
  bit input_open [2] = '{1'b0, 1'b0};
  int open_start [2] = '{0, 0};

  function automatic void note_input(logic [131:0] line);
    logic [63:0] word;
    int number;
    int start;
    for (int s = 0; s < 2; s++) begin
      word = s == 0 ? line[127:64] : line[63:0];
      if (!line[130 - s])
        continue;
      if (word[63:62] == 2'b00 && test_name == "worst_case")
        note_hits(word);
      if (word[63:62] == 2'b00 && !input_open[s]) begin
        input_open[s] = 1'b1;
        open_start[s] = cycle;
      end
      if (word[63:62] == 2'b01) begin
        number = word[55:48];
        start = input_open[s] ? open_start[s] : cycle;
        if (!input_paired[number] || start < input_start[number])
          input_start[number] = start;
        input_paired[number] = !input_paired[number];
        input_open[s] = 1'b0;
        if (!input_paired[number] && test_name == "worst_case")
          close_hits(number[2:0]);
      end
    end
  endfunction

  task automatic play_stim();
    stall_from = stim_count / 5;
    stall_to = stim_count * 3 / 5;

    // hold the core in reset ahead of line 0, which the case assumes as its start
    @(posedge clk);
    drive_idle();
    rst_n_drive <= 1'b0;
    repeat (PREAMBLE) begin
      @(posedge clk);
      if (reset_seen[3:0] == 4'b0000)
        bist_hold = 1'b0;
    end
    while (!tap_ready)
      @(posedge clk);

    stim_playing = 1'b1;
    for (int i = 0; i < stim_count; i++) begin
      if (i > 0)
        @(posedge clk);
      stim_line = i;
      drive_line(stim[i][131:0]);
      note_input(stim[i][131:0]);
      if (first_stub_ns < 0 && stim[i][130:129] != 2'b00) begin
        first_stub_ns = $realtime;
        first_stub_cycle = cycle;
        first_stub_line = i;
        bus_still = 0;
      end
      if (trst_with_core_reset && i == core_reset_line)
        trst_n_drive <= 1'b0;
    end
    @(posedge clk);
    rst_n_drive <= 1'b1;
    drive_idle();
    stim_playing = 1'b0;
    stim_line = stim_count;
    stim_end_cycle = cycle;
  endtask

  // duplication bus, random in every cycle, or every bit toggling in the worst case
  logic [287:0] thru_sent [16];
  logic [287:0] thru_last = '0;
  int thru_check_from = 12;

  function automatic logic [287:0] random_bus();
    logic [287:0] value;
    for (int i = 0; i < 9; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Fitter model and scoreboard, one per output stream

  bit ready_last_fitter [2] = '{1'b0, 1'b0};
  int held [2] = '{0, 0};
  int partial [2] = '{0, 0};
  int to_grant [2] = '{0, 0};
  int dut_credits [2] = '{0, 0};
  int words_left [2] = '{0, 0};
  int word_index [2] = '{0, 0};
  logic [447:0] assembly [2];
  int last_word_cycle = 0;
  realtime last_word_ns = 0;
  realtime first_stub_ns = -1;
  int starved [2] = '{0, 0};
  int longest_starved [2] = '{0, 0};
  int received [2] = '{0, 0};
  int candidates_in = 0;

  function automatic bit consume_now(int s);
    if (stim_end_cycle >= 0 && cycle - stim_end_cycle < late_hold)
      return 1'b0;
    if (!stim_playing)
      return 1'b1;
    if (stim_line >= stall_both_from && stim_line < stall_both_to)
      return 1'b0;
    case (consume_mode[s])
      CONSUME_RANDOM: return 1'($urandom_range(0, 1));
      CONSUME_RESERVE: return (held[s] - partial[s]) > RESERVE_WORDS;
      CONSUME_STALL: return !(stim_line >= stall_from && stim_line < stall_to);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void score(int s, logic [447:0] words, int at);
    logic [7:0] number;
    bit found;
    number = words[445:438];
    found = 1'b0;
    for (int j = 0; j < event_count && !found; j++) begin
      if (event_line[j][31:24] != number)
        continue;
      for (int i = event_first[j]; i < event_first[j] + event_line[j][7:0]; i++)
        if (!cand_used[i] && cand_line[i][447:0] == words) begin
          cand_used[i] = 1'b1;
          event_got[j]++;
          event_end[j] = at;
          found = 1'b1;
          if (event_got[j] > event_line[j][15:8])
            fail($sformatf("event %0d: candidate %0d sent, at most %0d allowed", number, event_got[j], event_line[j][15:8]));
          break;
        end
    end
    candidates_in++;
    if (!found)
      fail($sformatf("cand%0d: unexpected candidate %h", s, words));
  endfunction

  task automatic clear_scoreboard();
    foreach (cand_used[i])
      cand_used[i] = 1'b0;
    foreach (event_got[i]) begin
      event_got[i] = 0;
      event_end[i] = -1;
      relaxed[i] = 1'b0;
    end
    candidates_in = 0;
    received = '{0, 0};
    longest_starved = '{0, 0};
  endtask

  always @(posedge clk) begin
    logic [2:0] ready_now;
    logic [1:0] valid;
    logic [63:0] data [2];
    logic [1:0] credit;
    bit armed;
    int lag;
    string after;

    cycle++;
    armed = cycle > 4;

    // In test mode rst_n skips the synchronizer, so the ready outputs follow
    // it two cycles sooner. The bench changes test_mode only with rst_n high.
    lag = test_mode ? 1 : 3;
    after = test_mode ? "from the edge at which" : "two cycles after";

    // sampled values of the cycle that ends here
    reset_seen = {reset_seen[3:0], rst_n};
    ready_now = {cand1_ready, cand0_ready, stub_ready};
    valid = {cand1_valid, cand0_valid};
    data[0] = cand0_data;
    data[1] = cand1_data;

    // ready outputs follow the sampled reset two cycles later
    if (armed) begin
      for (int r = 0; r < 3; r++) begin
        ready_low_in_reset: assert (!(reset_seen[lag] == 1'b0 && ready_now[r]))
          else fail($sformatf("ready output %0d high %s rst_n was sampled low", r, after));
        if (!bist_hold) begin
          ready_follows_reset: assert (!(reset_seen[lag] == 1'b1 && !ready_now[r]))
            else fail($sformatf("ready output %0d low %s rst_n was sampled high", r, after));
        end else if (ready_now[r] && !ready_last[r]) begin
          ready_rise_after_release: assert (reset_seen[4:3] == 2'b01)
            else fail($sformatf("ready output %0d rose while BIST holds it", r));
        end
      end
      no_word_while_not_ready: assert (link_ignores_ready || !((stub0_valid || stub1_valid) && !stub_ready))
        else fail("stub word applied while stub_ready is low");
    end
    for (int s = 0; s < 2; s++)
      if (s == 0 ? stub0_valid && stub0_data[63:62] == 2'b00 : stub1_valid && stub1_data[63:62] == 2'b00) begin
        if (stub_ready)
          stubs_open[s]++;
        else
          stubs_closed[s]++;
      end
    ready_last = ready_now;

    // duplication bus, eight registers
    thru_sent[cycle % 16] = thru_in;
    if (cycle > thru_check_from) begin
      thru_eight_cycles: assert (thru_out == thru_sent[(cycle - 8) % 16])
        else fail($sformatf("thru_out %h, expected %h", thru_out, thru_sent[(cycle - 8) % 16]));
    end
    if (test_name == "worst_case") begin
      if (thru_out !== ~thru_last)
        bus_still++;
      thru_last = thru_out;
      thru_in <= ~thru_in;
    end else begin
      thru_in <= random_bus();
    end

    // fitter
    credit = '0;
    for (int s = 0; s < 2 && armed; s++) begin
      bit ready;
      bit was_ready;
      ready = ready_now[s + 1];
      was_ready = ready_last_fitter[s];
      ready_last_fitter[s] = ready;

      if (valid[s] && !ready)
        fail($sformatf("cand%0d_valid high while cand%0d_ready is low", s, s));

      if (ready && !was_ready) begin
        to_grant[s] = fitter_words - held[s];
        dut_credits[s] = 0;
      end
      if (!ready && was_ready) begin
        $display("INFO cycle %0d: cand%0d_ready fell with %0d words held, %0d of them of a partial candidate",
                 cycle, s, held[s], partial[s]);
        held[s] -= partial[s];
        partial[s] = 0;
        words_left[s] = 0;
        word_index[s] = 0;
        to_grant[s] = 0;
        dut_credits[s] = 0;
      end

      if (valid[s] && ready) begin
        word_with_credit: assert (dut_credits[s] > 0)
          else fail($sformatf("cand%0d: word %h sent without a credit", s, data[s]));
        dut_credits[s]--;
        received[s]++;
        held[s]++;
        partial[s]++;
        last_word_cycle = cycle;
        bus_still_in_traffic = bus_still;
        last_word_ns = $realtime;
        if (held[s] > fitter_words)
          fail($sformatf("cand%0d: fitter buffer of %0d words overflows", s, fitter_words));
        if (words_left[s] == 0) begin
          header_first: assert (data[s][63:62] == 2'b11)
            else fail($sformatf("cand%0d: word %h where a header was due", s, data[s]));
          if (data[s][63:62] == 2'b11 && (data[s][36:34] != $countones(data[s][42:37]) || $countones(data[s][42:37]) < 5))
            fail($sformatf("cand%0d: header %h states %0d words for layer mask %b", s, data[s], data[s][36:34], data[s][42:37]));
          assembly[s] = {data[s], 384'h0};
          word_index[s] = 1;
          words_left[s] = data[s][36:34];
        end else begin
          candidate_contiguous: assert (data[s][63:62] == 2'b00)
            else fail($sformatf("cand%0d: word %h inside a candidate is no stub word", s, data[s]));
          assembly[s][447 - 64 * word_index[s] -: 64] = data[s];
          word_index[s]++;
          words_left[s]--;
        end
        if (words_left[s] == 0) begin
          score(s, assembly[s], cycle - 1);
          partial[s] = 0;
          word_index[s] = 0;
        end
      end

      if (held[s] > partial[s] && consume_now(s)) begin
        held[s]--;
        if (ready)
          to_grant[s]++;
      end
      starved[s] = (ready && dut_credits[s] == 0 && to_grant[s] == 0) ? starved[s] + 1 : 0;
      if (starved[s] > longest_starved[s])
        longest_starved[s] = starved[s];
      if (ready && to_grant[s] > 0) begin
        to_grant[s]--;
        dut_credits[s]++;
        credit[s] = 1'b1;
      end
    end
    cand0_credit <= credit[0];
    cand1_credit <= credit[1];
  end

  // ---------------------------------------------------------------------------
  // Output completion and event checks

  function automatic int least_of(int j);
    return relaxed[j] ? 0 : event_line[j][23:16];
  endfunction

  function automatic bit bounds_met();
    for (int j = 0; j < event_count; j++)
      if (event_got[j] < least_of(j))
        return 1'b0;
    return partial[0] == 0 && partial[1] == 0;
  endfunction

  task automatic wait_output();
    int start;
    start = cycle;
    // Once a check has failed, quiet output is enough to end the wait.
    while (!((bounds_met() || errors > 0) && cycle - last_word_cycle >= QUIET_CYCLES && cycle - start >= QUIET_CYCLES)) begin
      @(posedge clk);
      if (cycle - start > OUTPUT_TIMEOUT) begin
        for (int j = 0; j < event_count; j++)
          if (event_got[j] < least_of(j)) begin
            fail($sformatf("timed out waiting: event %0d has %0d candidates of at least %0d",
                           event_line[j][31:24], event_got[j], event_line[j][23:16]));
            break;
          end
        if (partial[0] != 0 || partial[1] != 0)
          fail("timed out waiting for the rest of a candidate");
        return;
      end
    end
  endtask

  task automatic check_events(string pass);
    int sent;
    int expected;
    sent = 0;
    expected = 0;
    for (int j = 0; j < event_count; j++) begin
      sent += event_got[j];
      expected += event_line[j][7:0];
      if (event_got[j] < least_of(j) || event_got[j] > event_line[j][15:8])
        fail($sformatf("%s: event %0d (line %0d of events.hex) sent %0d candidates, expected %0d to %0d",
                       pass, event_line[j][31:24], j, event_got[j], least_of(j), event_line[j][15:8]));
    end
    $display("INFO %s: %0d candidates received (%0d words on cand0, %0d on cand1), %0d listed",
             pass, candidates_in, received[0], received[1], expected);
    $display("INFO %s: longest run without credit %0d cycles on cand0, %0d on cand1",
             pass, longest_starved[0], longest_starved[1]);
  endtask

  // The workload repeats a period of eight events. The window of the event
  // interval runs from the first event of the second period to the last event,
  // which carry the same words and find the block in the same state, so their
  // latencies are equal unless the block falls behind.
  localparam int WORKLOAD_PERIOD = 8;

  function automatic bit same_candidates(int a, int b);
    logic [447:0] number_field;
    number_field = '0;
    number_field[445:438] = '1;
    if (event_line[a][23:0] != event_line[b][23:0])
      return 1'b0;
    for (int i = 0; i < event_line[a][7:0]; i++)
      if ((cand_line[event_first[a] + i][447:0] & ~number_field) != (cand_line[event_first[b] + i][447:0] & ~number_field))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic event_interval(output real interval, output bit measured);
    int first;
    int last;
    int latency;
    int shortest;
    int longest;
    first = WORKLOAD_PERIOD;
    last = event_count - 1;
    shortest = 1 << 30;
    longest = 0;
    measured = 1'b0;
    interval = 0.0;

    for (int j = 0; j < event_count; j++) begin
      if (event_end[j] < 0 || input_start[event_line[j][31:24]] < 0)
        continue;
      latency = event_end[j] - input_start[event_line[j][31:24]];
      shortest = latency < shortest ? latency : shortest;
      longest = latency > longest ? latency : longest;
      $display("INFO event %0d: input from cycle %0d, output ends in cycle %0d, latency %0d cycles",
               event_line[j][31:24], input_start[event_line[j][31:24]], event_end[j], latency);
    end
    $display("INFO event latency %0d to %0d cycles", shortest, longest);

    if (last <= first || (last - first) % WORKLOAD_PERIOD != 0 || !same_candidates(first, last)) begin
      fail($sformatf("event_cycles: events %0d and %0d of %0d do not repeat one another", first, last, event_count));
      return;
    end
    if (event_end[first] < 0 || event_end[last] < 0) begin
      fail($sformatf("event_cycles: event %0d or %0d sent no candidate", first, last));
      return;
    end
    interval = real'(event_end[last] - event_end[first]) / real'(last - first);
    measured = 1'b1;
  endtask

  task automatic report_event_cycles();
    real interval;
    bit measured;
    event_interval(interval, measured);
    if (measured)
      $display("FIGURE event_cycles %0.2f", interval);
  endtask

  // The fitter takes no word for late_hold cycles after the link's last
  // line, so the last event ends late. The interval must show it.
  task automatic check_late_interval();
    real interval;
    bit measured;
    event_interval(interval, measured);
    $display("INFO workload_late: event interval %0.2f cycles with the fitter held for %0d cycles", interval, late_hold);
    if (measured && interval <= 128.0)
      fail($sformatf("workload_late: event interval %0.2f does not show the last event %0d cycles late", interval, late_hold));
  endtask

  // ---------------------------------------------------------------------------
  // TAP

  event dr_updated;

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // Shifts length bits, least significant first, and signals dr_updated on the
  // falling edge of tck in Update-DR.
  task automatic tap_dr(int length, logic [255:0] value_in, output logic [255:0] value_out);
    logic unused;
    value_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, value_in[i], value_out[i]);
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    -> dr_updated;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_trst(real low_ns);
    trst_n_drive = 1'b0;
    #(low_ns);
    trst_n_drive = 1'b1;
  endtask

  task automatic check_idcode(string when);
    logic [255:0] value;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %h, expected %h", when, value[31:0], IDCODE_VALUE));
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [255:0] value;
    logic [15:0] pattern;
    pattern = 16'hb5c3;
    tap_ir(code);
    tap_dr(16, {240'h0, pattern}, value);
    if (value[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("instruction %b: bypass shifted out %h for %h", code, value[15:0], pattern));
  endtask

  task automatic bist_scan(logic start, output logic [7:0] result);
    logic [255:0] value;
    tap_dr(8, {255'h0, start}, value);
    result = value[7:0];
    if (result[7:6] != 2'b00)
      fail($sformatf("BIST register %b: bits 7:6 are not zero", result));
  endtask

  // The first `shown` counters are shifted out, the rest read as zero.
  task automatic read_status(output logic [15:0] counter [COUNTERS], input int shown = COUNTERS);
    logic [255:0] value;
    tap_ir(IR_STATUS);
    tap_idle(6);
    tap_dr(16 * shown, '0, value);
    for (int i = 0; i < COUNTERS; i++)
      counter[i] = value[16 * i +: 16];
  endtask

  logic [15:0] last_status [COUNTERS];

  task automatic check_status(string pass);
    logic [15:0] counter [COUNTERS];
    string line;
    read_status(counter);
    last_status = counter;
    line = "";
    for (int i = 0; i < COUNTERS; i++)
      line = {line, $sformatf(" %s=%0d", counter_name[i], counter[i])};
    $display("INFO %s: status%s", pass, line);
    for (int i = 0; i < COUNTERS; i++)
      if (status_line[i][16] && counter[i] != status_line[i][15:0])
        fail($sformatf("%s: status counter %s is %0d, expected %0d", pass, counter_name[i], counter[i], status_line[i][15:0]));
  endtask

  // A core reset leaves the snapshot as it was. The scan after the last
  // STATUS read has no Update-IR of its own and captures while the core is in
  // reset, so it must shift out the same counts. A new snapshot requested in
  // a core reset must then read zeros, of which the counters up to EVENTS are
  // shifted out to save time.
  localparam int ZERO_SHOWN = 5;

  task automatic status_across_core_reset(string when);
    logic [255:0] value;
    bit counted;
    counted = 1'b0;
    for (int i = 0; i < ZERO_SHOWN; i++)
      counted |= last_status[i] != 16'd0;
    if (!counted)
      fail($sformatf("%s: the snapshot holds no count up to EVENTS, so the checks across the reset show nothing", when));

    @(posedge clk);
    rst_n_drive <= 1'b0;
    repeat (2 * RESET_MIN) @(posedge clk);
    fork
      tap_dr(16 * COUNTERS, '0, value);
      begin
        // Capture-DR acts on the third rising edge of tck
        repeat (4) @(posedge tck);
        @(posedge clk);
        rst_n_drive <= 1'b1;
      end
    join
    for (int i = 0; i < COUNTERS; i++)
      if (value[16 * i +: 16] != last_status[i])
        fail($sformatf("%s: status counter %s captured as %0d in a core reset, the snapshot held %0d", when,
                       counter_name[i], value[16 * i +: 16], last_status[i]));

    @(posedge clk);
    rst_n_drive <= 1'b0;
    repeat (2 * RESET_MIN) @(posedge clk);
    tap_ir(IR_STATUS);
    tap_idle(2);
    @(posedge clk);
    rst_n_drive <= 1'b1;
    tap_idle(4);
    tap_dr(16 * ZERO_SHOWN, '0, value);
    for (int i = 0; i < ZERO_SHOWN; i++)
      if (value[16 * i +: 16] != 16'd0)
        fail($sformatf("%s: status counter %s is %0d in a snapshot requested in a core reset, expected 0", when,
                       counter_name[i], value[16 * i +: 16]));
  endtask

  task automatic check_status_zero(string when);
    logic [15:0] counter [COUNTERS];
    read_status(counter);
    for (int i = 0; i < COUNTERS; i++)
      if (counter[i] != 0)
        fail($sformatf("%s: status counter %s is %0d, expected 0", when, counter_name[i], counter[i]));
  endtask

  // TAP walks through both pause states and the empty scans
  task automatic tap_moves(string path);
    logic unused;
    for (int i = 0; i < path.len(); i++)
      tap_step(path[i] == "1", 1'b0, unused);
  endtask

  task automatic tap_shift(int count, int first, logic [255:0] value_in, inout logic [255:0] value_out);
    for (int i = first; i < first + count; i++)
      tap_step(i == first + count - 1, value_in[i], value_out[i]);
  endtask

  task automatic tap_walk();
    logic [255:0] captured;
    logic [255:0] value;
    logic [15:0] pattern;
    pattern = 16'h6d39;

    // empty data scan, then BYPASS shifted in two halves with Pause-IR between
    tap_moves("10110");
    captured = '0;
    tap_moves("1100");
    tap_shift(2, 0, {252'h0, IR_BYPASS}, captured);
    tap_moves("0010");
    tap_shift(2, 2, {252'h0, IR_BYPASS}, captured);
    tap_moves("0110");
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR through Pause-IR gave %b, expected 0001", captured[3:0]));

    // bypass register shifted in two halves with Pause-DR between
    value = '0;
    tap_moves("100");
    tap_shift(8, 0, {240'h0, pattern}, value);
    tap_moves("0010");
    tap_shift(8, 8, {240'h0, pattern}, value);
    tap_moves("10");
    if (value[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("BYPASS through Pause-DR shifted out %h for %h", value[15:0], pattern));

    // empty instruction scan selects IDCODE, read in three parts
    value = '0;
    tap_moves("110111");
    tap_moves("00");
    tap_shift(13, 0, '0, value);
    tap_moves("010");
    tap_shift(10, 13, '0, value);
    tap_moves("0010");
    tap_shift(9, 23, '0, value);
    tap_moves("0111");
    tap_moves("0110");
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR read %h, expected %h", value[31:0], IDCODE_VALUE));

    // Test-Logic-Reset from Select-IR-Scan brings IDCODE back
    tap_ir(IR_BYPASS);
    tap_moves("11110");
    check_idcode("after Test-Logic-Reset from Select-IR-Scan");
  endtask

  // Both resets are asserted from time zero, so the run starts from the random
  // state only until the first edges have cleared it.
  task automatic tap_start();
    wait (trst_n);
    tap_reset_by_tms();
    check_idcode("after trst_n");
  endtask

  initial begin
    #(TCK_OFFSET + 2.0 * TCK_PERIOD + 9.1);
    trst_n_drive = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // BIST

  int bist_cycles = 1300;

  task automatic bist_wait_done(string when, logic [3:0] fail_expected, output logic [7:0] result);
    int start;
    start = cycle;
    do begin
      bist_scan(1'b0, result);
      if (cycle - start > 10 * bist_cycles + 5000) begin
        fail($sformatf("%s: BIST done not seen after %0d cycles", when, cycle - start));
        return;
      end
    end while (!result[0]);
    if (result[1] != (fail_expected == 4'b0000) || result[5:2] != fail_expected)
      fail($sformatf("%s: BIST register %b, expected pass %0d and fail %b", when, result, fail_expected == 4'b0000, fail_expected));
  endtask

  task automatic bist_run(string when, logic [3:0] fail_expected);
    logic [7:0] first;
    logic [7:0] again;
    int start;
    bist_hold = 1'b1;
    tap_ir(IR_BIST);
    bist_scan(1'b1, first);
    start = cycle;
    bist_wait_done(when, fail_expected, first);
    $display("INFO %s: BIST done within %0d cycles", when, cycle - start);
    if (stub_ready || cand0_ready || cand1_ready)
      fail($sformatf("%s: ready outputs %b%b%b while BIST holds the memories", when, stub_ready, cand0_ready, cand1_ready));
    bist_scan(1'b0, again);
    if (again != first)
      fail($sformatf("%s: BIST register went from %b to %b while done is high", when, first, again));
  endtask

  // A start with a minimum-length core reset k cycles after its Update-DR, then
  // a fresh start once the handshake is over. The fresh start must take the
  // memories, which drops the ready outputs. A full run to done and pass is
  // only waited for in every eighth step, because it costs about 1,300 cycles.
  //
  // When the next step's k is at least FALL_CYCLES, the fresh start also
  // serves as that step's start: its ready outputs must fall within
  // FALL_CYCLES, and the next step's reset follows at its own k. This saves
  // the next step its clearing reset and scan.
  localparam int FALL_CYCLES = 200;

  int started_after_reset [$];
  int chained_start = -1;
  int chained_steps = 0;

  task automatic core_reset_pulse();
    rst_n_drive <= 1'b0;
    repeat (RESET_MIN) @(posedge clk);
    rst_n_drive <= 1'b1;
  endtask

  task automatic bist_reset_at(int k, bit full, int next_k);
    logic [7:0] result;
    logic [2:0] ready_before;
    int updated;
    bit chained;
    string when;
    when = $sformatf("reset %0d cycles after the BIST start", k);
    ready_before = '0;
    chained = 1'b0;

    if (chained_start >= 0) begin
      updated = chained_start;
      chained_start = -1;
      chained_steps++;
    end else begin
      // clear the previous run
      @(posedge clk);
      core_reset_pulse();
      repeat (8) @(posedge clk);

      updated = 0;
      fork
        bist_scan(1'b1, result);
        begin
          @(dr_updated);
          updated = cycle;
          repeat (k) @(posedge clk);
          core_reset_pulse();
        end
      join
      if (result[5:0] != 6'b000000)
        fail($sformatf("%s: BIST register %b after a core reset, expected done, pass and fail clear", when, result));
    end

    // The fresh start's Update-DR comes 11.5 tck after its scan begins and must
    // fall after the handshake, while its Capture-DR must follow the reset.
    repeat (8) @(posedge clk);
    while (cycle - updated < handshake_cycles() - int'($ceil(11.0 * TCK_PERIOD / period_ns)))
      @(posedge clk);
    fork
      bist_scan(1'b1, result);
      begin
        @(dr_updated);
        updated = cycle;
        ready_before = {cand1_ready, cand0_ready, stub_ready};
        if (!full && next_k >= FALL_CYCLES && ready_before == 3'b111) begin
          chained = 1'b1;
          for (int waited = 1; waited <= next_k; waited++) begin
            @(posedge clk);
            if (waited == FALL_CYCLES && {cand1_ready, cand0_ready, stub_ready} != 3'b000)
              fail($sformatf("%s: the next start did not take the memories within %0d cycles", when, FALL_CYCLES));
          end
          core_reset_pulse();
        end
      end
    join
    if (result[5:0] != 6'b000000)
      fail($sformatf("%s: BIST register %b, expected done, pass and fail clear", when, result));

    // With the ready outputs already low, the first start reached the core
    // only after the reset and is still running, which shows a start after
    // the reset working.
    if (full) begin
      repeat (bist_cycles - 200) @(posedge clk);
      bist_wait_done(when, 4'b0000, result);
    end else if (ready_before != 3'b111) begin
      started_after_reset.push_back(k);
    end else if (chained) begin
      chained_start = updated;
    end else begin
      while ({cand1_ready, cand0_ready, stub_ready} != 3'b000 && cycle - updated < FALL_CYCLES)
        @(posedge clk);
      if ({cand1_ready, cand0_ready, stub_ready} != 3'b000)
        fail($sformatf("%s: the next start did not take the memories within %0d cycles", when, FALL_CYCLES));
    end
  endtask

  // From Update-DR until the TAP has seen the acknowledgement fall: the request
  // and its release each cross into clk, and the acknowledgement and its
  // release each pass a synchronizer on tck, so eight tck periods cover it.
  function automatic int handshake_cycles();
    return int'($ceil(8.0 * TCK_PERIOD / period_ns));
  endfunction

  // Every core cycle while the request crosses into clk. After that the TAP
  // side moves only on tck edges, so we place the reset where the core's
  // dropped acknowledgement is still low at an edge (2 to 7 cycles before it).
  task automatic bist_handshake_sweep();
    int k_list [$];
    int edge_k;
    int start;
    logic [7:0] result;
    for (int k = 0; k < 48; k++)
      k_list.push_back(k);
    for (int e = 1; e <= 16; e++) begin
      edge_k = int'($ceil(e * TCK_PERIOD / 2.0 / period_ns));
      for (int k = edge_k - 7; k <= edge_k - 2; k++)
        if (k >= 48 && k < handshake_cycles())
          k_list.push_back(k);
    end

    tap_ir(IR_BIST);
    bist_hold = 1'b1;
    bist_scan(1'b1, result);
    start = cycle;
    bist_wait_done("before the sweep", 4'b0000, result);
    bist_cycles = cycle - start;

    foreach (k_list[i])
      bist_reset_at(k_list[i], i % 8 == 7 || i == k_list.size() - 1, i + 1 < k_list.size() ? k_list[i + 1] : -1);
    $display("INFO reset_tap: core reset at %0d points of the BIST handshake, %0d of them on the last fresh start",
             k_list.size(), chained_steps);
    if (started_after_reset.size() > 0)
      $display("INFO reset_tap: the start ran after the reset for k = %0d to %0d (%0d points)",
               started_after_reset[0], started_after_reset[$], started_after_reset.size());
  endtask

  // ---------------------------------------------------------------------------
  // Test mode and status counter saturation, after the protocol case

  localparam int SATURATE_BOTH = 16400;
  localparam int SATURATE_ONE = 32800;
  localparam logic [63:0] FIRST_STUB = 64'h0000_0000_0000_0123;
  localparam logic [63:0] KEEP_Q0 = 64'h8000_0000_0000_00a0;
  localparam logic [63:0] EOE_ZERO = 64'h4000_0000_0000_0000;
  localparam logic [63:0] RESERVED_WORD = 64'hc000_0000_0000_0000;

  // Shift mode with scan_clk at rest. The root mux must deselect clk, so no
  // register of the core moves while clk keeps running.
  task automatic shift_hold();
    logic [287:0] thru_held;
    logic [2:0] ready_held;
    thru_check_from = 1 << 30;
    @(negedge clk);
    #(period_ns / 4.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(posedge clk);
    thru_held = thru_out;
    ready_held = {cand1_ready, cand0_ready, stub_ready};
    repeat (16) begin
      @(posedge clk);
      if (thru_out !== thru_held || {cand1_ready, cand0_ready, stub_ready} !== ready_held)
        fail("an output moved on clk in shift mode");
    end
    @(negedge clk);
    #(period_ns / 4.0);
    scan_en = 1'b0;
    thru_check_from = cycle + 9;
  endtask

  // A core reset in capture mode, where rst_n bypasses the synchronizer. The
  // ready checks take the shorter delay while test_mode is high, and the
  // counters read after the saturation traffic show that the reset cleared them.
  task automatic test_mode_reset();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n_drive = 1'b0;
    repeat (RESET_MIN) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n_drive = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic drive_words(logic [63:0] word0, logic [63:0] word1, logic [1:0] valid, int count);
    repeat (count) begin
      @(posedge clk);
      stub0_valid_drive <= valid[0];
      stub1_valid_drive <= valid[1];
      stub0_data_drive <= word0;
      stub1_data_drive <= word1;
    end
  endtask

  // DISCARDS passes 65535 and must stay at 0xFFFF, while PERR1 passes 32767
  // and must count on exactly.
  task automatic status_saturation();
    logic [15:0] counter [COUNTERS];
    logic [15:0] expected [COUNTERS];

    // a stub opens tag 0 and a configuration word aborts it, so both streams drop tag 0
    drive_words(FIRST_STUB, '0, 2'b01, 1);
    drive_words('0, '0, 2'b00, 10);
    drive_words('0, KEEP_Q0, 2'b10, 1);
    drive_words('0, '0, 2'b00, 20);

    // EOE words of tag 0 are discarded on both streams, then on stream 0 beside reserved words
    drive_words(EOE_ZERO, EOE_ZERO, 2'b11, SATURATE_BOTH);
    drive_words(EOE_ZERO, RESERVED_WORD, 2'b11, SATURATE_ONE);
    drive_words('0, '0, 2'b00, 20);

    foreach (expected[i])
      expected[i] = 16'd0;
    expected[0] = 16'd1;
    expected[3] = 16'(SATURATE_ONE);
    expected[5] = 16'd1;
    expected[6] = 16'hffff;
    read_status(counter);
    $display("INFO saturation: DISCARDS=%0d PERR1=%0d after %0d discards and %0d rejected words",
             counter[6], counter[3], 2 * SATURATE_BOTH + SATURATE_ONE, SATURATE_ONE);
    for (int i = 0; i < COUNTERS; i++)
      if (counter[i] != expected[i])
        fail($sformatf("saturation: status counter %s is %0d, expected %0d", counter_name[i], counter[i], expected[i]));
  endtask

  // ---------------------------------------------------------------------------
  // Bank reassignment

  // The reassign case runs under tb/reassign_tb.sv, whose watcher counts the
  // cycles in which a release meets a candidate returning to the released
  // bank, of the new event's tag or of the tag that the bank held until then.
  // Without those cycles the case tests nothing it was written for. The
  // watcher binds to the readout module, which a flattened netlist lacks.
  int watched_cycles = 0;
  int release_meets_new = 0;
  int release_meets_held = 0;

  task automatic check_reassign();
    $display("INFO reassign: %0d cycles watched, a release met a returning candidate of the new tag in %0d, of the tag its bank held in %0d",
             watched_cycles, release_meets_new, release_meets_held);
    // A flattened netlist has no readout for the watcher to bind to.
    if (watched_cycles == 0) begin
      $display("INFO reassign: no readout watcher, so the meeting of release and return is not checked here; the outputs are");
      return;
    end
    if (release_meets_new == 0)
      fail("reassign: no release met a returning candidate of the new event's tag");
    if (release_meets_held == 0)
      fail("reassign: no release met a returning candidate of the tag its bank held");
  endtask

  // ---------------------------------------------------------------------------
  // Crossings to the TAP

  // The watchers of tb/crossing_watch_tb.sv bind into the status block and the
  // BIST engine. Each counts the core resets that it saw meet the state it
  // guards, and the run must contain one for every watcher that answered. A
  // flattened netlist has neither module, and then nothing is checked here.
  int snapshot_watchers = 0;
  int snapshot_resets = 0;
  int flag_watchers = 0;
  int flag_resets = 0;
  int flag_rises = 0;

  task automatic check_crossing_watch();
    if (snapshot_watchers + flag_watchers == 0)
      return;
    $display("INFO crossing watch: %0d core resets met a held snapshot, %0d met a finished BIST run, done rose %0d times",
             snapshot_resets, flag_resets, flag_rises);
    if (snapshot_watchers > 0 && snapshot_resets == 0)
      fail("crossing watch: no core reset came while the snapshot held counts");
    if (flag_watchers > 0 && (flag_resets == 0 || flag_rises == 0))
      fail("crossing watch: no BIST run finished and was cleared by a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic traffic_pass(string pass);
    clear_scoreboard();
    play_stim();
    wait_output();
    check_events(pass);
  endtask

  task automatic run_traffic();
    fork
      play_stim();
      begin
        tap_start();
        if (test_name == "corners")
          tap_walk();
      end
    join
    wait_output();
    check_status(test_name);
    check_events(test_name);
    if (test_name == "protocol") begin
      shift_hold();
      test_mode_reset();
      status_saturation();
    end
    if (test_name == "worst_case")
      report_worst_case();
    if (test_name == "reassign")
      check_reassign();
    if (test_name == "workload")
      report_event_cycles();
    if (test_name == "workload_late")
      check_late_interval();
    if (test_name == "workload" || test_name == "worst_case") begin
      $display("FIGURE traffic_start_ns %0.1f", first_stub_ns);
      $display("FIGURE traffic_end_ns %0.1f", last_word_ns);
    end
  endtask

  // Every event at 120 stubs and every cell of every column hit, with every
  // bit of the duplication bus toggling from the first stub to the last word.
  task automatic report_worst_case();
    int window;
    window = last_word_cycle - first_stub_cycle;
    $display("INFO worst_case: %0d events, at least %0d stubs and %0d of %0d cells (%0d columns of %0d) hit in each",
             counted_events, fewest_stubs, fewest_cells, COLUMNS * NPHI, COLUMNS, NPHI);
    $display("INFO worst_case: thru_out toggled in every bit in %0d of %0d cycles of traffic",
             window - bus_still_in_traffic, window);
    if (counted_events != event_count)
      fail($sformatf("worst_case: %0d events counted at the input, %0d released", counted_events, event_count));
    if (fewest_stubs < 120)
      fail($sformatf("worst_case: an event carries %0d stubs, under the full rate of 120", fewest_stubs));
    if (fewest_cells < COLUMNS * NPHI)
      fail($sformatf("worst_case: an event hits %0d of %0d cells", fewest_cells, COLUMNS * NPHI));
    if (window <= 0 || bus_still_in_traffic != 0)
      fail($sformatf("worst_case: thru_out held some bit in %0d of %0d cycles of traffic", bus_still_in_traffic, window));
  endtask

  // BYPASS selected and the TAP left in Shift-DR, so that a TAP reset has
  // something to undo.
  task automatic tap_park_in_bypass();
    logic unused;
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
  endtask

  task automatic run_reset_tap();
    logic unused;
    string pass;

    if (core_reset_line < 0) begin
      fail("reset_tap: the case has no core reset in mid-traffic");
      return;
    end

    // trst_n alone halfway to the case's core reset; the IDCODE scan that
    // follows runs across that core reset
    pass = "reset_tap traffic with trst_n alone";
    clear_scoreboard();
    tap_ready = 1'b0;
    fork
      play_stim();
      begin
        tap_start();
        tap_park_in_bypass();
        tap_ready = 1'b1;
        wait (stim_line >= core_reset_line / 2);
        #(13.7);
        tap_trst(2.0 * TCK_PERIOD);
        tap_step(1'b0, 1'b0, unused);
        check_idcode("after trst_n alone in traffic");
      end
    join
    wait_output();
    check_status(pass);
    check_events(pass);

    // both resets at once on an idle core, each at its minimum length
    @(posedge clk);
    #(0.31 * period_ns);
    rst_n_drive = 1'b0;
    trst_n_drive = 1'b0;
    repeat (RESET_MIN) @(posedge clk);
    #(0.17 * period_ns);
    rst_n_drive = 1'b1;
    #(2.0 * TCK_PERIOD - (RESET_MIN + 0.17 - 0.31) * period_ns);
    trst_n_drive = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    check_idcode("after both resets");
    check_status_zero("after both resets");

    bist_handshake_sweep();

    // trst_n together with the case's own core reset
    pass = "reset_tap traffic with both resets";
    clear_scoreboard();
    tap_ready = 1'b0;
    trst_with_core_reset = 1'b1;
    fork
      play_stim();
      begin
        tap_park_in_bypass();
        tap_ready = 1'b1;
        wait (!trst_n);
        #(2.0 * TCK_PERIOD);
        trst_n_drive = 1'b1;
        tap_step(1'b0, 1'b0, unused);
        check_idcode("after both resets in traffic");
      end
    join
    trst_with_core_reset = 1'b0;
    wait_output();
    check_status(pass);
    check_events(pass);
  endtask

  // BIST started in traffic. The start bit is shifted in and held in Pause-DR.
  // The core takes the memories about 30 cycles after Update-DR, so Update-DR
  // is placed 100 to 112 cycles into a frame of the case. The start then falls
  // early in the next frame, while output FIFO 0 sends the previous event and
  // the link sends the next one.
  localparam int BIST_FRAME = 4;
  localparam int BIST_OFFSET_LOW = 100;
  localparam int BIST_OFFSET_HIGH = 112;
  localparam int STUBS_LOST_AT_START = 4;

  event bist_started;

  task automatic bist_start_in_traffic();
    logic [7:0] result;
    logic unused;
    int tck_cycles;
    int update_line;
    tck_cycles = int'(TCK_PERIOD / period_ns);

    tap_start();
    tap_ir(IR_BIST);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 8; i++)
      tap_step(i == 7, i == 0, result[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_ready = 1'b1;

    // Pause-DR until Update-DR, two tck periods after the exit, falls in the window
    forever begin
      @(negedge tck);
      update_line = stim_line + 2 * tck_cycles - first_stub_line;
      if (first_stub_line >= 0 && update_line >= BIST_FRAME * 128
          && update_line % 128 >= BIST_OFFSET_LOW && update_line % 128 <= BIST_OFFSET_HIGH)
        break;
      tms = 1'b0;
      tdi = 1'b0;
      @(posedge tck);
    end
    bist_hold = 1'b1;
    tms = 1'b1;
    @(posedge tck);
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    -> bist_started;
    tms = 1'b0;
    @(posedge tck);
    if (result[5:0] != 6'b000000)
      fail($sformatf("bist_traffic: BIST register %b before the start, expected done, pass and fail clear", result));
  endtask

  // Register file writes while the BIST holds the memories, judged by the
  // watchers of tb/bist_watch_tb.sv. The ready outputs fall one cycle after
  // the BIST takes the memories, so its writes start in the cycle before the
  // first low ready output, and from there on every memory must take the whole
  // March C- sequence and nothing else.
  localparam int SRAMS = 4;

  bit sram_watch_on = 1'b0;
  bit sram_judge = 1'b0;
  int bist_took_cycle = -1;
  int sram_watchers = 0;
  int sram_complete = 0;
  int sram_other_writes = 0;
  string sram_first_other = "";

  task automatic check_sram_writes();
    sram_watch_on = 1'b0;
    sram_judge = 1'b1;
    repeat (2) @(posedge clk);
    $display("INFO bist_traffic: %0d register files watched from cycle %0d, %0d took the whole March sequence, %0d other writes",
             sram_watchers, bist_took_cycle, sram_complete, sram_other_writes);
    if (sram_watchers != SRAMS)
      fail($sformatf("bist_traffic: %0d register file write watchers answered, expected %0d (run under qht_bist_watch_tb)",
                     sram_watchers, SRAMS));
    if (sram_other_writes != 0)
      fail($sformatf("bist_traffic: %0d writes into a register file under test were not the BIST's, first: %s",
                     sram_other_writes, sram_first_other));
    if (sram_complete != sram_watchers)
      fail($sformatf("bist_traffic: %0d of %0d register files missed March writes", sram_watchers - sram_complete,
                     sram_watchers));
  endtask

  // The state in the last cycle before the ready outputs fall, which is the
  // cycle in which the BIST takes the memories.
  task automatic watch_bist_start();
    bit sending;
    bit fifo_words;
    bit credit;
    int waited;
    @(bist_started);
    sram_watch_on = 1'b1;
    waited = 0;
    while (stub_ready || cand0_ready || cand1_ready) begin
      @(negedge clk);
      if (bist_took_cycle < 0 && !(stub_ready && cand0_ready && cand1_ready))
        bist_took_cycle = cycle - 1;
      if (stub_ready) begin
        sending = stub0_valid || stub1_valid;
        fifo_words = words_left[0] > 0;
        credit = dut_credits[0] > 0;
      end
      if (++waited > FALL_CYCLES) begin
        fail($sformatf("bist_traffic: ready outputs %b%b%b %0d cycles after the start", stub_ready, cand0_ready,
                       cand1_ready, FALL_CYCLES));
        return;
      end
    end
    $display("INFO bist_traffic: ready outputs low %0d cycles after Update-DR, in stim line %0d", waited, stim_line);
    $display("INFO bist_traffic: at the start the link sent %0d, FIFO 0 held words of a candidate %0d, cand0 had credit %0d",
             sending, fifo_words, credit);
    if (!(sending && fifo_words && credit))
      fail("bist_traffic: the BIST start missed the link sending, FIFO 0 holding words or a credit on cand0");
    for (int j = 0; j < event_count; j++)
      relaxed[j] = event_got[j] < event_line[j][23:16];
  endtask

  task automatic run_bist_traffic();
    logic [7:0] result;
    logic [15:0] counter [COUNTERS];

    // The link keeps sending while the BIST holds the ports, whose inputs must
    // be ignored. Every word from the start on must leave the stores alone.
    clear_scoreboard();
    link_ignores_ready = 1'b1;
    tap_ready = 1'b0;
    fork
      play_stim();
      begin
        bist_start_in_traffic();
        bist_wait_done("BIST in traffic", 4'b0000, result);
        tap_ir(IR_STATUS);
        if (!stim_playing)
          fail("bist_traffic: the link stopped before the STATUS snapshot");
        read_status(counter, 4);
        check_sram_writes();
      end
      watch_bist_start();
    join
    link_ignores_ready = 1'b0;
    check_events("bist_traffic before the core reset");
    $display("INFO bist_traffic: STUBS0=%0d STUBS1=%0d PERR0=%0d PERR1=%0d, stubs sent %0d and %0d with stub_ready high, %0d and %0d after",
             counter[0], counter[1], counter[2], counter[3], stubs_open[0], stubs_open[1], stubs_closed[0], stubs_closed[1]);
    for (int s = 0; s < 2; s++) begin
      if (counter[s] > stubs_open[s] || counter[s] + STUBS_LOST_AT_START < stubs_open[s])
        fail($sformatf("bist_traffic: STUBS%0d is %0d for %0d stubs sent while stub_ready was high", s, counter[s], stubs_open[s]));
      if (counter[2 + s] != 0)
        fail($sformatf("bist_traffic: PERR%0d is %0d, words sent while stub_ready was low were not ignored", s, counter[2 + s]));
    end
    if (stubs_closed[0] + stubs_closed[1] < bist_cycles)
      fail($sformatf("bist_traffic: only %0d stubs sent while the BIST held the ports", stubs_closed[0] + stubs_closed[1]));

    // the same traffic after the next core reset
    traffic_pass("bist_traffic after the core reset");
    check_status("bist_traffic after the core reset");
  endtask

  task automatic run_bist(bit fault);
    logic [7:0] result;

    fork
      core_reset(PREAMBLE);
      tap_start();
    join
    tap_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b0110);
    check_bypass(4'b1010);

    tap_ir(IR_BIST);
    bist_scan(1'b0, result);
    if (result != 8'h00)
      fail($sformatf("BIST register %b after reset, expected 0", result));
    bist_run(fault ? "BIST with a planted fault" : "BIST", fault ? fault_mask : 4'b0000);

    if (fault) begin
      core_reset(PREAMBLE);
      repeat (8) @(posedge clk);
      bist_scan(1'b0, result);
      if (result != 8'h00)
        fail($sformatf("BIST register %b after the core reset, expected 0", result));
      return;
    end

    traffic_pass("bist traffic");
    bist_scan(1'b0, result);
    if (result != 8'h00)
      fail($sformatf("BIST register %b after the core reset, expected 0", result));
    check_status("bist traffic");
    status_across_core_reset("bist traffic");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_bench();
    end
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("fitter_words=%d", fitter_words));
    void'($value$plusargs("stall_both_from=%d", stall_both_from));
    void'($value$plusargs("stall_both_to=%d", stall_both_to));
    void'($value$plusargs("fault_mask=%h", fault_mask));
    foreach (thru_sent[i])
      thru_sent[i] = '0;
    thru_in = random_bus();

    case (test_name)
      "config", "reset_tap": consume_mode = '{CONSUME_RANDOM, CONSUME_RANDOM};
      "protocol": consume_mode = '{CONSUME_RANDOM, CONSUME_EVERY};
      "credits": consume_mode = '{CONSUME_STALL, CONSUME_EVERY};
      "reset_core": consume_mode = '{CONSUME_RESERVE, CONSUME_RESERVE};
      default: consume_mode = '{CONSUME_EVERY, CONSUME_EVERY};
    endcase

    if (test_name == "workload_late") begin
      late_hold = 320;
      void'($value$plusargs("late_hold=%d", late_hold));
      load_case("workload");
    end else if (test_name != "bist_fault") begin
      load_case(test_name);
    end
    $display("INFO test %s, clk %0.4f ns, fitter buffer %0d words", test_name, period_ns, fitter_words);

    case (test_name)
      "bist": run_bist(1'b0);
      "bist_fault": run_bist(1'b1);
      "reset_tap": run_reset_tap();
      "bist_traffic": run_bist_traffic();
      default: run_traffic();
    endcase
    check_crossing_watch();
    finish_bench();
  end

endmodule
