// Slice testbench: replays a slice case from tests/cases/slice, or runs a directed reset or readback check
module tpmi_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EVENTS = 32768;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_REPORTS = 20;

  localparam longint ING_PERIOD_FS = 1356300;
  localparam longint OVERFLOW_PERIOD_FS = 700000;
  localparam longint START_RESET_PS = 50000;
  localparam longint MIN_RESET_PS = 40000;
  localparam longint RECOVERY_PS = 100000;
  localparam longint DRAIN_LIMIT_PS = 20000000;
  localparam longint EXTRA_WAIT_PS = 1000000;
  localparam int RESET_SETTLE_CYCLES = 16;

  localparam logic [7:0] EVENT_BEAT = 8'd1;
  localparam logic [7:0] EVENT_STROBE = 8'd2;
  localparam logic [7:0] EVENT_CORE_RESET = 8'd3;
  localparam logic [7:0] EVENT_ING_RESET = 8'd4;
  localparam logic [7:0] EVENT_BUSY_CHECK = 8'd5;
  localparam logic [7:0] EVENT_END = 8'd255;

  // registers
  localparam int REG_STATUS = 6;
  localparam int REG_COUNT_UNMAPPED = 7;
  localparam int REG_COUNT_READ_DROP = 12;
  localparam logic [31:0] ID_VALUE = 32'h7e4d_0001;
  localparam logic [7:0] FLAG_OVERFLOW = 8'h01;
  localparam logic [7:0] FLAG_READ_DROP = 8'h04;
  localparam logic [7:0] FLAG_UNMAPPED = 8'h08;

  // The clocks start low in their declarations, because a random start could otherwise
  // give a falling edge at time 0, before the bench's own variables are set.
  logic         clk_core = 1'b0;
  logic         clk_ing = 1'b0;
  logic         rst_core_n;
  logic         rst_ing_n;
  logic         sym_strobe;
  logic         ing_valid;
  logic [191:0] ing_data;
  logic [23:0]  ing_tag;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic [7:0]   stat_flags;
  logic [7:0]   stat_lane_busy;

  tpmi_slice dut (
    .clk_core      (clk_core),
    .clk_ing       (clk_ing),
    .rst_core_n    (rst_core_n),
    .rst_ing_n     (rst_ing_n),
    .sym_strobe    (sym_strobe),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_tag       (ing_tag),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .stat_flags    (stat_flags),
    .stat_lane_busy(stat_lane_busy)
  );

  // run options
  string  case_name;
  string  ready_mode;
  real    period_ns;
  longint ing_phase_ps;
  longint ing_period_fs;

  initial begin
    case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    ready_mode = "always";
    void'($value$plusargs("ready=%s", ready_mode));
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    ing_phase_ps = 317;
    void'($value$plusargs("ing_phase_ps=%d", ing_phase_ps));

    // only the overflow check runs the writer faster than the reader
    ing_period_fs = (case_name == "overflow") ? OVERFLOW_PERIOD_FS : ING_PERIOD_FS;
  end

  // The time goes through a real variable first, because Verilator rounds $realtime to
  // the time unit when it is scaled inside the return expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
  endtask

  // Edges are placed from their own index, so neither clock drifts through rounding
  // to the 1 ps grid. A falling edge publishes the time of the next rising one.
  longint core_next_rise_ps;
  longint ing_next_rise_ps;
  longint ing_next_rise_index;

  function automatic longint core_edge_ps(longint index);
    longint half_fs;
    half_fs = longint'(period_ns * 1.0e6 / 2.0);
    return (index * half_fs + 500) / 1000;
  endfunction

  function automatic longint ing_edge_ps(longint index);
    return (ing_phase_ps * 1000 + index * (ing_period_fs / 2) + 500) / 1000;
  endfunction

  initial begin
    core_next_rise_ps = 0;
    #0;
    core_next_rise_ps = core_edge_ps(1);
    for (longint k = 1; ; k++) begin
      wait_until_ps(core_edge_ps(k));
      if (k % 2 == 0)
        core_next_rise_ps = core_edge_ps(k + 1);
      clk_core = (k % 2 == 1);
    end
  end

  initial begin
    ing_next_rise_ps = 0;
    ing_next_rise_index = 0;
    #0;
    ing_next_rise_index = 1;
    ing_next_rise_ps = ing_edge_ps(1);
    for (longint k = 1; ; k++) begin
      wait_until_ps(ing_edge_ps(k));
      if (k % 2 == 0) begin
        ing_next_rise_index = k + 1;
        ing_next_rise_ps = ing_edge_ps(k + 1);
      end
      clk_ing = (k % 2 == 1);
    end
  end

  // error reporting
  int errors;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0d ps: %s", now_ps(), message);
  endfunction

  // beats, strobes and resets waiting to be driven
  longint        beat_time [MAX_EVENTS];
  logic [215:0]  beat_payload [MAX_EVENTS];
  longint        beat_edge [MAX_EVENTS];
  int            beat_count;
  int            beat_next;
  longint        strobe_time [MAX_EVENTS];
  int            strobe_count;
  int            strobe_next;
  bit            traffic_stopped;

  initial begin
    for (int i = 0; i < MAX_EVENTS; i++) begin
      beat_time[i] = 0;
      beat_payload[i] = '0;
      beat_edge[i] = 0;
      strobe_time[i] = 0;
    end
    beat_count = 0;
    beat_next = 0;
    strobe_count = 0;
    strobe_next = 0;
    traffic_stopped = 1'b0;
  end

  // channel traffic window
  longint channel_beats;
  longint first_channel_ps;
  longint last_channel_ps;

  initial begin
    channel_beats = 0;
    first_channel_ps = -1;
    last_channel_ps = -1;
  end

  // Beats and strobes are set up at the falling edge before the rising edge that takes them.
  // Idle cycles carry random data and tags to show that nothing is taken without ing_valid.
  always @(negedge clk_ing) begin
    if (!traffic_stopped && beat_next < beat_count && beat_time[beat_next] <= ing_next_rise_ps) begin
      ing_valid = 1'b1;
      {ing_tag, ing_data} = beat_payload[beat_next];
      beat_edge[beat_next] = ing_next_rise_ps;
      if (!ing_tag[23]) begin
        channel_beats++;
        if (first_channel_ps < 0)
          first_channel_ps = ing_next_rise_ps;
        last_channel_ps = ing_next_rise_ps;
      end
      beat_next++;
    end
    else begin
      ing_valid = 1'b0;
      ing_tag = $urandom;
      ing_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  bit     hold_ready;
  bit     toggle_state;
  longint stall_from_ps;
  longint stall_to_ps;

  initial begin
    hold_ready = 1'b0;
    toggle_state = 1'b0;
    stall_from_ps = 0;
    stall_to_ps = 0;
  end

  always @(negedge clk_core) begin
    if (!traffic_stopped && strobe_next < strobe_count && strobe_time[strobe_next] <= core_next_rise_ps) begin
      sym_strobe = 1'b1;
      strobe_next++;
    end
    else
      sym_strobe = 1'b0;

    toggle_state = ~toggle_state;
    if (hold_ready || (now_ps() >= stall_from_ps && now_ps() < stall_to_ps))
      res_ready = 1'b0;
    else if (ready_mode == "toggle")
      res_ready = toggle_state;
    else if (ready_mode == "random")
      res_ready = $urandom_range(1);
    else
      res_ready = 1'b1;
  end

  // received words
  logic [63:0] got_word [MAX_WORDS];
  longint      got_time [MAX_WORDS];
  int          got_count;

  initial begin
    for (int i = 0; i < MAX_WORDS; i++) begin
      got_word[i] = '0;
      got_time[i] = 0;
    end
    got_count = 0;
  end

  // Random and all-ones starts leave the outputs meaningless until reset has acted, so
  // nothing at the ports is kept, counted or judged before both resets have been
  // applied and released once.
  bit core_reset_done;
  bit ing_reset_done;
  bit checking;

  initial begin
    core_reset_done = 1'b0;
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    core_reset_done = 1'b1;
  end

  initial begin
    ing_reset_done = 1'b0;
    wait (rst_ing_n === 1'b0);
    wait (rst_ing_n === 1'b1);
    ing_reset_done = 1'b1;
  end

  assign checking = core_reset_done && ing_reset_done;

  // port monitor
  logic       last_valid;
  logic [63:0] last_data;
  logic [7:0] core_reset_history;
  int         core_low_cycles;
  logic [7:0] busy_seen;
  bit         flags_must_stay_clear;

  initial begin
    last_valid = 1'b0;
    last_data = '0;
    core_reset_history = '0;
    core_low_cycles = 0;
    busy_seen = '0;
    flags_must_stay_clear = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_low_cycles <= core_low_cycles + 1;
    else
      core_low_cycles <= 0;
    core_reset_history <= {core_reset_history[6:0], !rst_core_n};

    if (checking) begin
      if ($isunknown({res_valid, stat_flags, stat_lane_busy}))
        fail("control output unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid");
    end

    // outputs held in reset
    if (checking && core_low_cycles >= RESET_SETTLE_CYCLES) begin
      if (res_valid !== 1'b0)
        fail("res_valid set during core reset");
      if (stat_flags !== '0 || stat_lane_busy !== '0)
        fail("status outputs not cleared during core reset");
    end

    // a word stays until taken, unless the core reset removes it
    if (checking && last_valid && rst_core_n && core_reset_history == '0
        && (res_valid !== 1'b1 || res_data !== last_data))
      fail($sformatf("result word %016h changed or dropped before it was taken", last_data));

    if (checking && flags_must_stay_clear && stat_flags !== '0)
      fail($sformatf("stat_flags %02h during the workload", stat_flags));

    if (checking && !$isunknown(stat_lane_busy))
      busy_seen <= busy_seen | stat_lane_busy;

    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (got_count < MAX_WORDS) begin
        got_word[got_count] = res_data;
        got_time[got_count] = now_ps();
      end
      got_count++;
    end

    last_valid <= checking && (res_valid === 1'b1) && (res_ready !== 1'b1);
    last_data <= res_data;
  end

  // case files
  logic [263:0] events [MAX_EVENTS];
  logic [63:0]  expected [MAX_WORDS];
  logic [15:0]  slack_words [1];
  int           event_count;
  int           expected_count;
  int           tap_slack;
  longint       end_ps;

  initial begin
    for (int i = 0; i < MAX_EVENTS; i++)
      events[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++)
      expected[i] = '0;
    slack_words[0] = '0;
    event_count = 0;
    expected_count = 0;
    tap_slack = 0;
    end_ps = 0;
  end

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // a result word may be all zeros, so the expected words are counted by lines
  function automatic int count_lines(string path);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    lines = 0;
    while ($fgets(text, handle) > 0)
      if (text.len() > 1)
        lines++;
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case();
    string events_path;
    string expect_path;
    string slack_path;

    events_path = {"tests/cases/slice/", case_name, "/events.hex"};
    expect_path = {"tests/cases/slice/", case_name, "/expect.hex"};
    if (!file_exists(events_path) || !file_exists(expect_path)) begin
      fail($sformatf("case %s not found under tests/cases/slice", case_name));
      finish_run();
    end

    $readmemh(events_path, events);
    $readmemh(expect_path, expected);

    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count][263:256] != EVENT_END)
      event_count++;
    if (event_count == MAX_EVENTS) begin
      fail($sformatf("%s has no end record", events_path));
      finish_run();
    end
    end_ps = longint'(events[event_count][255:216]);

    expected_count = count_lines(expect_path);
    if (expected_count > MAX_WORDS) begin
      fail($sformatf("%s has more than %0d words", expect_path, MAX_WORDS));
      expected_count = MAX_WORDS;
    end

    // A case with beats sent faster than the pace gives the least count of tap
    // drops in its expected words, and here how many more the tap may drop.
    slack_path = {"tests/cases/slice/", case_name, "/tap_slack.hex"};
    if (file_exists(slack_path)) begin
      $readmemh(slack_path, slack_words);
      tap_slack = int'(slack_words[0]);
    end
  endtask

  // resets from the case
  longint core_reset_time [$];
  longint core_reset_length [$];
  longint ing_reset_time [$];
  longint ing_reset_length [$];
  longint busy_check_time [$];
  int     busy_check_lane [$];
  bit     busy_check_value [$];

  task automatic split_events();
    logic [7:0]   kind;
    logic [39:0]  time_ps;
    logic [215:0] payload;

    for (int i = 0; i < event_count; i++) begin
      {kind, time_ps, payload} = events[i];
      if (i > 0 && time_ps < events[i - 1][255:216])
        fail($sformatf("event %0d is earlier than the one before", i));
      case (kind)
        EVENT_BEAT: begin
          beat_time[beat_count] = longint'(time_ps);
          beat_payload[beat_count] = payload;
          beat_count++;
        end
        EVENT_STROBE: begin
          strobe_time[strobe_count] = longint'(time_ps);
          strobe_count++;
        end
        EVENT_CORE_RESET: begin
          core_reset_time.push_back(longint'(time_ps));
          core_reset_length.push_back(longint'(payload[31:0]));
        end
        EVENT_ING_RESET: begin
          ing_reset_time.push_back(longint'(time_ps));
          ing_reset_length.push_back(longint'(payload[31:0]));
        end
        EVENT_BUSY_CHECK: begin
          busy_check_time.push_back(longint'(time_ps));
          busy_check_lane.push_back(int'(payload[3:1]));
          busy_check_value.push_back(payload[0]);
        end
        default:
          fail($sformatf("event %0d has unknown kind %0d", i, kind));
      endcase
    end
  endtask

  task automatic replay_core_resets();
    for (int i = 0; i < core_reset_time.size(); i++) begin
      wait_until_ps(core_reset_time[i]);
      rst_core_n = 1'b0;
      wait_until_ps(core_reset_time[i] + core_reset_length[i]);
      rst_core_n = 1'b1;
    end
  endtask

  // A lane's stat_lane_busy bit at a time that the case names, long after the lane's last beat
  task automatic check_busy_bits();
    for (int i = 0; i < busy_check_time.size(); i++) begin
      wait_until_ps(busy_check_time[i]);
      if (stat_lane_busy[busy_check_lane[i]] !== busy_check_value[i])
        fail($sformatf("stat_lane_busy %02h, lane %0d should be %0s", stat_lane_busy,
                       busy_check_lane[i], busy_check_value[i] ? "busy" : "idle"));
    end
  endtask

  task automatic replay_ing_resets();
    for (int i = 0; i < ing_reset_time.size(); i++) begin
      wait_until_ps(ing_reset_time[i]);
      rst_ing_n = 1'b0;
      wait_until_ps(ing_reset_time[i] + ing_reset_length[i]);
      rst_ing_n = 1'b1;
    end
  endtask

  // Precoder results are matched in order within each UE, readback words in order among
  // themselves, as the interface leaves the order between the two kinds free. Where the
  // ready pattern stalls the results, a UE's results may skip expected words, which the
  // lanes must have dropped and counted.
  localparam logic [7:0] FLAG_RESULT_DROP = 8'h40;
  localparam int REG_COUNT_TAP_DROP = 9;
  localparam int REG_COUNT_RESULT_DROP = 10;

  int result_drops;

  task automatic compare_case_words(bit drops_allowed);
    int next_readback;
    int next_result [64];
    int matched;

    next_readback = 0;
    for (int u = 0; u < 64; u++)
      next_result[u] = 0;
    matched = 0;
    result_drops = 0;

    // precoder results
    for (int g = 0; g < got_count && g < MAX_WORDS; g++) begin
      logic [63:0] word;
      int          index;
      int          skipped;

      word = got_word[g];
      if (word[63])
        continue;
      index = -1;
      skipped = 0;
      for (int e = next_result[word[62:57]]; e < expected_count && index < 0; e++)
        if (!expected[e][63] && expected[e][62:57] == word[62:57]) begin
          if (!drops_allowed || expected[e] === word)
            index = e;
          else
            skipped++;
        end

      if (index < 0)
        fail($sformatf("extra word %016h at %0d ps", word, got_time[g]));
      else begin
        next_result[word[62:57]] = index + 1;
        result_drops += skipped;
        if (word !== expected[index])
          fail($sformatf("word %016h at %0d ps, expected %016h (line %0d)", word, got_time[g],
                         expected[index], index + 1));
        else
          matched++;
      end
    end
    for (int u = 0; u < 64; u++)
      for (int e = next_result[u]; drops_allowed && e < expected_count; e++)
        if (!expected[e][63] && expected[e][62:57] == u)
          result_drops++;

    // readback words, with the drops counted in where results were allowed to drop
    for (int g = 0; g < got_count && g < MAX_WORDS; g++) begin
      logic [63:0] word;
      logic [63:0] want;
      int          index;

      word = got_word[g];
      if (!word[63])
        continue;
      index = -1;
      for (int e = next_readback; e < expected_count && index < 0; e++)
        if (expected[e][63])
          index = e;
      if (index < 0) begin
        fail($sformatf("extra word %016h at %0d ps", word, got_time[g]));
        continue;
      end
      next_readback = index + 1;
      want = expected[index];
      if (drops_allowed && want[39:32] == REG_STATUS && result_drops > 0)
        want[7:0] = want[7:0] | FLAG_RESULT_DROP;
      if (drops_allowed && want[39:32] == REG_COUNT_RESULT_DROP)
        want[15:0] = want[15:0] + 16'(result_drops);
      if (want[39:32] == REG_COUNT_TAP_DROP && word[63:16] === want[63:16]
          && word[15:0] >= want[15:0] && int'(word[15:0]) <= int'(want[15:0]) + tap_slack) begin
        $display("COUNT_TAP_DROP %0d, %0d to %0d allowed", word[15:0], want[15:0],
                 int'(want[15:0]) + tap_slack);
        want[15:0] = word[15:0];
      end
      if (word !== want)
        fail($sformatf("word %016h at %0d ps, expected %016h (line %0d)", word, got_time[g],
                       want, index + 1));
      else
        matched++;
    end

    if (got_count > MAX_WORDS)
      fail($sformatf("%0d words received, more than the bench keeps", got_count));
    if (matched + result_drops != expected_count)
      fail($sformatf("%0d of %0d expected words matched, %0d results dropped", matched,
                     expected_count, result_drops));
  endtask

  // Holds res_ready low from 1 us into the channel traffic until 2 us before its end, so
  // that the results queue fills and lanes must drop results. The case's reads must come
  // after the stall.
  task automatic plan_stall();
    longint first;
    longint last;

    first = -1;
    last = -1;
    for (int b = 0; b < beat_count; b++)
      if (!beat_payload[b][215]) begin
        if (first < 0)
          first = beat_time[b];
        last = beat_time[b];
      end
    stall_from_ps = first + 1000000;
    stall_to_ps = last - 2000000;
    $display("res_ready held low from %0d to %0d ps", stall_from_ps, stall_to_ps);
  endtask

  // index of the last STATUS word expected, or -1
  function automatic int last_expected_status();
    int index;
    index = -1;
    for (int e = 0; e < expected_count; e++)
      if (expected[e][63] && expected[e][39:32] == REG_STATUS)
        index = e;
    return index;
  endfunction

  task automatic run_case();
    int status;

    load_case();
    split_events();
    $display("case %s: %0d beats, %0d strobes, %0d resets, %0d words expected, ready %s",
             case_name, beat_count, strobe_count, core_reset_time.size() + ing_reset_time.size(),
             expected_count, ready_mode);
    flags_must_stay_clear = (case_name == "workload" && ready_mode != "stall");
    if (ready_mode == "stall")
      plan_stall();

    fork
      replay_core_resets();
      replay_ing_resets();
      check_busy_bits();
    join_none

    wait_until_ps(end_ps);
    traffic_stopped = 1'b1;
    if (beat_next != beat_count || strobe_next != strobe_count)
      fail("case ends before all of its beats and strobes were driven");

    while (got_count < expected_count && now_ps() < end_ps + DRAIN_LIMIT_PS)
      #100;
    wait_until_ps(now_ps() + EXTRA_WAIT_PS);

    compare_case_words(ready_mode == "stall");
    if (ready_mode == "stall")
      $display("%0d results dropped while res_ready was held low", result_drops);

    status = last_expected_status();
    if (status >= 0 && stat_flags !== (expected[status][7:0] | (result_drops > 0 ? FLAG_RESULT_DROP : 8'h0)))
      fail($sformatf("stat_flags %02h at the end, last STATUS expected %02h with %0d results dropped",
                     stat_flags, expected[status][7:0], result_drops));

    if (case_name == "workload") begin
      real window_us;

      if (stat_lane_busy !== '0)
        fail($sformatf("stat_lane_busy %02h after the workload", stat_lane_busy));
      if (busy_seen !== 8'hff)
        fail($sformatf("stat_lane_busy showed only lanes %02h busy", busy_seen));
      if (channel_beats == 0)
        fail("workload drove no channel beats");
      else if (ready_mode == "always") begin
        window_us = real'(last_channel_ps - first_channel_ps + ing_period_fs / 1000) / 1.0e6;
        $display("FIGURE rows_per_us %0.2f", 2.0 * channel_beats / window_us);
        $display("FIGURE traffic_start_ns %0d", first_channel_ps / 1000);
        $display("FIGURE traffic_end_ns %0d", last_channel_ps / 1000);
      end
    end
  endtask

  // configuration packets
  logic [31:0] committed [32];

  initial
    for (int a = 0; a < 32; a++)
      committed[a] = '0;

  function automatic logic [31:0] reset_value(int address);
    case (address)
      0: return ID_VALUE;
      1: return 32'd16;
      2: return 32'd4;
      3: return 32'd32;
      4: return 32'd32;
      5: return 32'd256;
      default: return 32'd0;
    endcase
  endfunction

  task automatic reset_committed();
    for (int a = 0; a < 32; a++)
      committed[a] = reset_value(a);
  endtask

  function automatic logic [63:0] readback_word(int address, logic [31:0] value);
    return {1'b1, 23'd0, 8'(address), value};
  endfunction

  function automatic logic [215:0] read_beat(int first, int length);
    logic [23:0]  tag;
    logic [191:0] data;
    tag = '0;
    tag[23] = 1'b1;
    tag[22] = 1'b1;
    data = '0;
    data[191:160] = {2'b11, 6'd0, 8'(first), 8'(length), 8'd0};
    return {tag, data};
  endfunction

  function automatic logic [215:0] write_beat(int first, int length, logic [31:0] words [5]);
    logic [23:0]  tag;
    logic [191:0] data;
    tag = '0;
    tag[23] = 1'b1;
    tag[22] = 1'b1;
    data = '0;
    data[191:160] = {2'b10, 6'd0, 8'(first), 8'(length), 8'd0};
    for (int k = 0; k < 5; k++)
      data[159 - 32 * k -: 32] = words[k];
    return {tag, data};
  endfunction

  // returns the index of the beat, which is driven at the first ingress edge at or after time_ps
  function automatic int queue_beat(logic [215:0] payload, longint time_ps);
    beat_time[beat_count] = time_ps;
    beat_payload[beat_count] = payload;
    beat_count++;
    return beat_count - 1;
  endfunction

  task automatic send_beat(logic [215:0] payload);
    int index;
    index = queue_beat(payload, now_ps());
    wait (beat_next > index);
    @(posedge clk_ing);
  endtask

  task automatic send_strobe();
    strobe_time[strobe_count] = now_ps();
    strobe_count++;
    wait (strobe_next == strobe_count);
    @(posedge clk_core);
  endtask

  // bits that a register keeps, 0 for one that ignores writes
  function automatic logic [31:0] write_mask(int address);
    if (address >= 1 && address <= 4)
      return 32'h0000_00ff;
    if (address == 5)
      return 32'h0000_ffff;
    if (address >= 16)
      return 32'hf7f7_f7f7;
    return 32'h0;
  endfunction

  // A write of more than five words continues in beats of six words without the start bit.
  task automatic write_registers(int first, logic [31:0] words [$]);
    logic [23:0]  tag;
    logic [191:0] data;
    logic [31:0]  head [5];

    for (int k = 0; k < 5; k++)
      head[k] = (k < words.size()) ? words[k] : $urandom;
    send_beat(write_beat(first, words.size(), head));
    for (int beat = 0; 5 + 6 * beat < words.size(); beat++) begin
      tag = '0;
      tag[23] = 1'b1;
      for (int k = 0; k < 6; k++)
        data[191 - 32 * k -: 32] = (5 + 6 * beat + k < words.size()) ? words[5 + 6 * beat + k] : $urandom;
      send_beat({tag, data});
    end
  endtask

  function automatic void commit_words(int first, logic [31:0] words [$]);
    for (int k = 0; k < words.size(); k++)
      if (write_mask(first + k) != 0)
        committed[first + k] = words[k] & write_mask(first + k);
  endfunction

  // loop settings, then a window of other registers, read-only ones included, then the strobe
  task automatic write_config(logic [31:0] gains [5], int first, int length);
    logic [31:0] words [$];
    logic [31:0] window [$];

    for (int k = 0; k < 5; k++)
      words.push_back(gains[k]);
    for (int k = 0; k < length; k++)
      window.push_back($urandom);
    write_registers(1, words);
    write_registers(first, window);
    #30;
    send_strobe();
    #30;
    commit_words(1, words);
    commit_words(first, window);
  endtask

  task automatic expect_read(int first, int length, ref logic [63:0] list [$]);
    for (int a = first; a < first + length; a++)
      list.push_back(readback_word(a, committed[a]));
  endtask

  task automatic wait_words(int count, longint limit_ps);
    longint deadline;
    deadline = now_ps() + limit_ps;
    while (got_count < count && now_ps() < deadline)
      #10;
  endtask

  function automatic void compare_words(int from, logic [63:0] list [$], string what);
    if (got_count - from != list.size())
      fail($sformatf("%s: %0d words, expected %0d", what, got_count - from, list.size()));
    for (int i = 0; i < list.size() && from + i < got_count; i++)
      if (got_word[from + i] !== list[i])
        fail($sformatf("%s: word %0d is %016h, expected %016h", what, i, got_word[from + i],
                       list[i]));
  endfunction

  // A read that finds too little readback space is dropped whole and flagged, while
  // res_ready is held low. Then every word that did fit leaves in order.
  task automatic run_hold_ready();
    logic [63:0] list [$];
    int          from;

    reset_committed();
    hold_ready = 1'b1;
    wait_until_ps(START_RESET_PS + RECOVERY_PS + 50000);

    from = got_count;
    send_beat(read_beat(0, 32));
    expect_read(0, 32, list);
    #300;
    if (res_valid !== 1'b1)
      fail("no readback word waiting while res_ready is low");

    send_beat(read_beat(0, 32));
    #100;
    committed[REG_STATUS] = FLAG_READ_DROP;
    committed[REG_COUNT_READ_DROP] = 1;
    send_beat(read_beat(REG_STATUS, 1));
    expect_read(REG_STATUS, 1, list);
    #300;
    if (got_count != from)
      fail("words left while res_ready was low");

    hold_ready = 1'b0;
    wait_words(from + list.size(), 5000000);
    #500;
    send_beat(read_beat(REG_COUNT_READ_DROP, 1));
    expect_read(REG_COUNT_READ_DROP, 1, list);
    send_beat(read_beat(REG_STATUS, 1));
    expect_read(REG_STATUS, 1, list);
    wait_words(from + list.size(), 2000000);
    #(EXTRA_WAIT_PS / 1000.0);

    compare_words(from, list, "hold_ready");
    if (stat_flags !== FLAG_READ_DROP)
      fail($sformatf("stat_flags %02h, expected only the read-drop flag", stat_flags));
  endtask

  // With the writer at 700 ps against a 1 ns reader the elastic buffer fills, and beats
  // that find it full are dropped and flagged. Unmapped channel beats are counted as they
  // are read, so the count shows how many got through, and a read afterwards must be
  // whole and correct.
  localparam int OVERFLOW_BEATS = 64;

  task automatic run_overflow();
    logic [63:0] list [$];
    int          from;
    int          status_index;
    int          count_index;
    int          unmapped;

    reset_committed();
    wait_until_ps(START_RESET_PS + RECOVERY_PS + 50000);

    for (int b = 0; b < OVERFLOW_BEATS; b++)
      void'(queue_beat({24'h3f0000 | 24'(b % 8) << 7, {6{$urandom}}}, now_ps()));
    wait (beat_next == beat_count);
    #300;

    from = got_count;
    send_beat(read_beat(REG_STATUS, 7));
    wait_words(from + 7, 2000000);
    #(EXTRA_WAIT_PS / 1000.0);
    if (got_count - from != 7) begin
      fail($sformatf("overflow: %0d words for a read of 7", got_count - from));
      return;
    end

    status_index = from;
    count_index = from + REG_COUNT_UNMAPPED - REG_STATUS;
    unmapped = got_word[count_index][31:0];
    if (got_word[status_index] !== readback_word(REG_STATUS, FLAG_OVERFLOW | FLAG_UNMAPPED))
      fail($sformatf("overflow: STATUS word %016h, expected flags %02h", got_word[status_index],
                     FLAG_OVERFLOW | FLAG_UNMAPPED));
    if (got_word[count_index][63:32] !== readback_word(REG_COUNT_UNMAPPED, 0) >> 32
        || unmapped < 8 || unmapped >= OVERFLOW_BEATS)
      fail($sformatf("overflow: COUNT_UNMAPPED word %016h, expected 8 to %0d beats", got_word[count_index],
                     OVERFLOW_BEATS - 1));
    for (int a = REG_STATUS + 1; a <= REG_COUNT_READ_DROP; a++)
      if (a != REG_COUNT_UNMAPPED && got_word[from + a - REG_STATUS] !== readback_word(a, 0))
        fail($sformatf("overflow: word %016h, expected a zero count", got_word[from + a - REG_STATUS]));
    if (stat_flags !== (FLAG_OVERFLOW | FLAG_UNMAPPED))
      fail($sformatf("overflow: stat_flags %02h", stat_flags));

    // the buffer still passes a read whole after an overflow
    from = got_count;
    send_beat(read_beat(0, 6));
    expect_read(0, 6, list);
    wait_words(from + list.size(), 2000000);
    #(EXTRA_WAIT_PS / 1000.0);
    compare_words(from, list, "overflow");
    $display("overflow: %0d of %0d beats got through", unmapped, OVERFLOW_BEATS);
  endtask

  // Each step commits a known configuration, sends a read whose beat is crossing the
  // elastic buffer as a minimum-length reset arrives, sends another read while the
  // reset is low, accesses the ports in the first cycle after the reset and reads
  // everything back 100 ns later. The steps move the reset from before the beat is taken
  // to after the read's first words have left, 0.6 ns at a time.
  localparam int RESET_STEPS = 40;

  task automatic run_reset_steps(bit core, bit ingress);
    string name;

    name = {core ? "core" : "", core && ingress ? "+" : "", ingress ? "ingress" : ""};
    reset_committed();
    wait_until_ps(START_RESET_PS + RECOVERY_PS + 20000);

    for (int step = 0; step < RESET_STEPS; step++) begin
      logic [31:0] words [5];
      logic [63:0] crossing [$];
      logic [63:0] first_access [$];
      logic [63:0] after [$];
      longint      edge_ps;
      longint      reset_ps;
      longint      release_ps;
      int          from;
      int          index;
      int          window_first;
      int          window_length;

      for (int k = 0; k < 5; k++)
        words[k] = 32'(step * 5 + k + 1) | 32'h5a00_0000 | (k == 4 ? 32'h0100 : 32'h0);
      crossing.delete();
      first_access.delete();
      after.delete();
      window_first = 6 + (step * 7) % 26;
      window_length = 1 + (step * 5) % 12;
      if (window_first + window_length > 32)
        window_length = 32 - window_first;
      write_config(words, window_first, window_length);
      expect_read(0, 6, crossing);

      // crossing beat two ingress periods ahead, so the earliest reset is still to come
      from = got_count;
      @(negedge clk_ing);
      edge_ps = ing_edge_ps(ing_next_rise_index + 4);
      index = queue_beat(read_beat(0, 6), edge_ps - 300);
      reset_ps = edge_ps - 3000 + step * 600;
      release_ps = reset_ps + MIN_RESET_PS;

      wait_until_ps(reset_ps);
      if (core)
        rst_core_n = 1'b0;
      if (ingress)
        rst_ing_n = 1'b0;
      if (core)
        reset_committed();

      // no port takes a beat in reset, so this read must never come back
      void'(queue_beat(read_beat(16, 3), reset_ps + MIN_RESET_PS / 2));

      // first-cycle accesses on both clocks, queued early so that they meet the first edges
      void'(queue_beat(read_beat(13, 3), release_ps));
      strobe_time[strobe_count] = release_ps;
      strobe_count++;
      wait_until_ps(release_ps);
      if (core)
        rst_core_n = 1'b1;
      if (ingress)
        rst_ing_n = 1'b1;
      expect_read(13, 3, first_access);

      wait_until_ps(release_ps + RECOVERY_PS);
      send_beat(read_beat(0, 32));
      expect_read(0, 32, after);
      wait_words(got_count + 32, 2000000);
      #30;

      if (beat_edge[index] != edge_ps)
        fail($sformatf("%s step %0d: crossing beat driven at %0d ps, planned %0d ps", name, step,
                       beat_edge[index], edge_ps));
      check_reset_step(name, step, from, crossing, first_access, after, core);
    end
  endtask

  // The last 32 words must be the late read. Before them the first-cycle read may come
  // whole or not at all, and before that the crossing read may come whole or not at all,
  // or cut short by a core reset.
  function automatic void check_reset_step(string name, int step, int from,
                                           logic [63:0] crossing [$], logic [63:0] first_access [$],
                                           logic [63:0] after [$], bit core);
    int last;
    int count;

    last = got_count;
    if (last - from < after.size()) begin
      fail($sformatf("%s step %0d: %0d words after the reset, the late read has %0d", name, step,
                     last - from, after.size()));
      return;
    end
    for (int i = 0; i < after.size(); i++)
      if (got_word[last - after.size() + i] !== after[i])
        fail($sformatf("%s step %0d: late read word %0d is %016h, expected %016h", name, step, i,
                       got_word[last - after.size() + i], after[i]));
    last = last - after.size();

    if (last - from >= first_access.size()) begin
      bit whole;
      whole = 1'b1;
      for (int i = 0; i < first_access.size(); i++)
        if (got_word[last - first_access.size() + i] !== first_access[i])
          whole = 1'b0;
      if (whole)
        last = last - first_access.size();
    end

    count = last - from;
    if (count > crossing.size() || (!core && count != 0 && count != crossing.size()))
      fail($sformatf("%s step %0d: %0d unexplained words before the late read", name, step, count));
    else
      for (int i = 0; i < count; i++)
        if (got_word[from + i] !== crossing[i])
          fail($sformatf("%s step %0d: crossing read word %0d is %016h, expected %016h", name, step,
                         i, got_word[from + i], crossing[i]));
  endfunction

  // run
  bit finished;

  initial finished = 1'b0;

  initial begin
    bit directed;

    rst_core_n = 1'b0;
    rst_ing_n = 1'b0;
    sym_strobe = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_tag = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    #0;
    fork
      begin
        wait_until_ps(START_RESET_PS);
        rst_core_n = 1'b1;
        rst_ing_n = 1'b1;
      end
    join_none

    directed = 1'b1;
    case (case_name)
      "hold_ready":
        run_hold_ready();
      "overflow":
        run_overflow();
      "reset_core":
        run_reset_steps(1'b1, 1'b0);
      "reset_ingress":
        run_reset_steps(1'b0, 1'b1);
      "reset_both":
        run_reset_steps(1'b1, 1'b1);
      default: begin
        directed = 1'b0;
        run_case();
      end
    endcase

    if (directed)
      for (int g = 0; g < got_count && g < MAX_WORDS; g++)
        if (!got_word[g][63])
          fail($sformatf("precoder result %016h without channel traffic", got_word[g]));
    finish_run();
  end

  // watchdog
  initial begin
    longint limit_ps;
    limit_ps = 200000000;
    void'($value$plusargs("limit_ps=%d", limit_ps));
    wait_until_ps(limit_ps);
    fail($sformatf("watchdog at %0d ps", limit_ps));
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("case %s: %0d words received, %0d channel beats, %0d ps", case_name, got_count,
             channel_beats, now_ps());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
