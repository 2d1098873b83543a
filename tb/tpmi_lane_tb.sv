// Lane testbench: replays a lane case from tests/cases/lane as the slice top would drive it
module tpmi_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EVENTS = 16384;
  localparam int MAX_RESULTS = 1024;
  localparam int START_RESET_CYCLES = 16;
  localparam int RESET_SETTLE_CYCLES = 6;
  localparam int ROW_WAIT_LIMIT = 200;
  localparam int IDLE_LIMIT = 50000;
  localparam int MAX_REPORTS = 20;

  localparam logic [3:0] EVENT_ROW = 4'd1;
  localparam logic [3:0] EVENT_CONFIG = 4'd2;
  localparam logic [3:0] EVENT_CLEAR = 4'd3;
  localparam logic [3:0] EVENT_STROBE = 4'd4;
  localparam logic [3:0] EVENT_ABORT = 4'd5;
  localparam logic [3:0] EVENT_RESET = 4'd6;
  localparam logic [3:0] EVENT_DRAIN = 4'd7;
  localparam logic [3:0] EVENT_END = 4'd15;

  // row_data fields
  localparam int ROW_FIRST = 1;
  localparam int ROW_LAST = 0;

  // The clock starts low in its declaration, because a random start could otherwise
  // give it an edge at time 0, before the bench's own variables are set.
  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         row_valid;
  logic [117:0] row_data;
  logic         row_ready;
  logic [7:0]   cfg_phase_gain;
  logic [7:0]   cfg_slope_gain;
  logic [7:0]   cfg_rate_gain;
  logic [7:0]   cfg_weight;
  logic [15:0]  cfg_hysteresis;
  logic [6:0]   cfg_clear;
  logic         sym_strobe;
  logic         abort;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_taken;
  logic         result_drop;
  logic         stat_busy;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  tpmi_lane dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_ready     (row_ready),
    .cfg_phase_gain(cfg_phase_gain),
    .cfg_slope_gain(cfg_slope_gain),
    .cfg_rate_gain (cfg_rate_gain),
    .cfg_weight    (cfg_weight),
    .cfg_hysteresis(cfg_hysteresis),
    .cfg_clear     (cfg_clear),
    .sym_strobe    (sym_strobe),
    .abort         (abort),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_taken  (result_taken),
    .result_drop   (result_drop),
    .stat_busy     (stat_busy),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string case_name;
  string events_path;
  string expect_path;
  real   period_ns;
  bit    taken_slow;
  bit    random_gaps;
  int    max_cycles;
  int    seed;
  int    first_gap;

  initial begin
    string option;

    case_name = "basic";
    void'($value$plusargs("case=%s", case_name));
    events_path = {"tests/cases/lane/", case_name, "/events.hex"};
    expect_path = {"tests/cases/lane/", case_name, "/expect.hex"};

    option = "fast";
    void'($value$plusargs("taken=%s", option));
    taken_slow = (option == "slow");

    option = "none";
    void'($value$plusargs("gaps=%s", option));
    random_gaps = (option == "random");

    first_gap = 0;
    void'($value$plusargs("first_gap=%d", first_gap));

    max_cycles = 2000000;
    void'($value$plusargs("max_cycles=%d", max_cycles));

    seed = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
  end

  // core clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  longint cycle;

  initial cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // error reporting
  int errors;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // case files
  logic [139:0] events [MAX_EVENTS];
  logic [63:0]  expected [MAX_RESULTS];
  int           event_count;
  int           expected_count;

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
    for (int i = 0; i < MAX_EVENTS; i++)
      events[i] = '0;
    for (int i = 0; i < MAX_RESULTS; i++)
      expected[i] = '0;
    $readmemh(events_path, events);
    $readmemh(expect_path, expected);

    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count][139:136] != EVENT_END)
      event_count++;
    if (event_count == MAX_EVENTS)
      fail($sformatf("%s has no end record", events_path));
    else
      event_count++;

    expected_count = count_lines(expect_path);
    if (expected_count > MAX_RESULTS) begin
      fail($sformatf("%s has more than %0d words", expect_path, MAX_RESULTS));
      expected_count = MAX_RESULTS;
    end
  endtask

  // bookkeeping shared by the driver and the monitor
  int     received;
  int     results_due;
  int     drops_due;
  int     drops_seen;
  bit     occasion_open;
  int     occasion_rows;
  longint first_row_cycle [$];
  longint last_progress;
  bit     checking;
  int     reset_low_cycles;
  bit     finished;

  initial begin
    received = 0;
    results_due = 0;
    drops_due = 0;
    drops_seen = 0;
    occasion_open = 1'b0;
    occasion_rows = 0;
    last_progress = 0;
    checking = 1'b0;
    reset_low_cycles = 0;
    finished = 1'b0;
  end

  // Inputs change a quarter period after the clock edge. Verilator lets a nonblocking
  // assignment made by a resumed process reach flops on the same edge, so the bench
  // never drives on the edge itself.
  task automatic next_cycle();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  // row offer and handshake
  task automatic offer_row(logic [117:0] data);
    int waited;

    // mostly back to back, with a pause of up to 12 cycles before one row in four
    if (random_gaps && $urandom_range(3) == 0) begin
      row_valid = 1'b0;
      repeat ($urandom_range(12, 1)) next_cycle();
    end

    // A random pause before a first row moves the new occasion's start across the end of
    // the previous one, where both want the state store.
    if (first_gap > 0 && data[ROW_FIRST]) begin
      row_valid = 1'b0;
      repeat ($urandom_range(first_gap)) next_cycle();
    end

    // the occasion must show as open long after its first row
    if (data[ROW_LAST] && occasion_open && occasion_rows >= 16 && stat_busy !== 1'b1)
      fail("stat_busy is low in the middle of an occasion");

    row_valid = 1'b1;
    row_data = data;
    waited = 0;
    while (row_ready !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited == ROW_WAIT_LIMIT) begin
        fail($sformatf("row offered for %0d cycles without row_ready", ROW_WAIT_LIMIT));
        finish_run();
      end
    end
    next_cycle();
    row_valid = 1'b0;
    last_progress = cycle;

    // occasion bookkeeping
    if (data[ROW_FIRST]) begin
      if (occasion_open)
        drops_due++;
      occasion_open = 1'b1;
      occasion_rows = 0;
      first_row_cycle.push_back(cycle);
    end
    occasion_rows++;
    if (data[ROW_LAST] && occasion_open) begin
      results_due++;
      occasion_open = 1'b0;
    end
  endtask

  task automatic wait_for_results(int count);
    while (received < count) begin
      next_cycle();
      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("waited %0d cycles for result %0d", IDLE_LIMIT, received));
        finish_run();
      end
    end
  endtask

  // event replay
  initial begin
    logic [3:0]   kind;
    logic [15:0]  gap;
    logic [119:0] payload;

    rst_core_n = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    cfg_phase_gain = 8'd16;
    cfg_slope_gain = 8'd4;
    cfg_rate_gain = 8'd32;
    cfg_weight = 8'd32;
    cfg_hysteresis = 16'd256;
    cfg_clear = '0;
    sym_strobe = 1'b0;
    abort = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    #0;
    if (!file_exists(events_path) || !file_exists(expect_path)) begin
      fail($sformatf("case %s not found under tests/cases/lane", case_name));
      finish_run();
    end
    load_case();
    $display("case %s: %0d events, %0d results expected", case_name, event_count, expected_count);

    repeat (START_RESET_CYCLES) next_cycle();
    rst_core_n = 1'b1;
    checking = 1'b1;
    last_progress = cycle;

    for (int i = 0; i < event_count; i++) begin
      {kind, gap, payload} = events[i];

      repeat (gap) next_cycle();

      case (kind)
        EVENT_ROW:
          offer_row(payload[117:0]);

        EVENT_CONFIG: begin
          cfg_phase_gain = payload[47:40];
          cfg_slope_gain = payload[39:32];
          cfg_rate_gain = payload[31:24];
          cfg_weight = payload[23:16];
          cfg_hysteresis = payload[15:0];
        end

        EVENT_CLEAR: begin
          cfg_clear = payload[6:0];
          next_cycle();
          cfg_clear = '0;
        end

        EVENT_STROBE: begin
          sym_strobe = 1'b1;
          next_cycle();
          sym_strobe = 1'b0;
        end

        EVENT_ABORT: begin
          abort = 1'b1;
          repeat (payload[15:0]) next_cycle();
          abort = 1'b0;
          occasion_open = 1'b0;
        end

        EVENT_RESET: begin
          rst_core_n = 1'b0;
          repeat (payload[15:0]) next_cycle();
          rst_core_n = 1'b1;
          occasion_open = 1'b0;
        end

        EVENT_DRAIN:
          wait_for_results(results_due < expected_count ? results_due : expected_count);

        EVENT_END:
          wait_for_results(expected_count);

        default: begin
          fail($sformatf("event %0d has unknown kind %0d", i, kind));
          finish_run();
        end
      endcase
    end

    // late extra results show up here
    repeat (100) next_cycle();
    if (stat_busy !== occasion_open)
      fail($sformatf("stat_busy is %b at the end with an occasion %s", stat_busy,
                     occasion_open ? "open" : "closed"));
    if (results_due != expected_count)
      fail($sformatf("case expects %0d results but its rows end %0d occasions",
                     expected_count, results_due));
    if (drops_seen != drops_due)
      fail($sformatf("%0d result_drop pulses, %0d abandoned occasions", drops_seen, drops_due));

    if (case_name == "capacity") begin
      if (first_row_cycle.size() < 2)
        fail("capacity case has fewer than two occasions");
      else
        $display("FIGURE occasion_cycles %0d", first_row_cycle[1] - first_row_cycle[0]);
    end
    finish_run();
  end

  // result taking, as the top does it
  int     cooldown;
  int     take_delay;
  logic   last_valid;
  logic [63:0] last_data;
  logic   last_taken;
  logic [2:0] pulse_history;

  initial begin
    result_taken = 1'b0;
    cooldown = 0;
    take_delay = 0;
    last_valid = 1'b0;
    last_data = '0;
    pulse_history = '0;
    #0;
    if (taken_slow)
      take_delay = $urandom_range(40);
  end

  always @(posedge clk_core) begin
    logic pulse;

    pulse = 1'b0;

    // reset state of the outputs
    if (!rst_core_n)
      reset_low_cycles <= reset_low_cycles + 1;
    else
      reset_low_cycles <= 0;

    if (checking && reset_low_cycles >= RESET_SETTLE_CYCLES) begin
      if (row_ready !== 1'b0)
        fail("row_ready set during reset");
      if (result_valid !== 1'b0)
        fail("result_valid set during reset");
      if (stat_busy !== 1'b0)
        fail("stat_busy set during reset");
    end

    // known outputs once reset has acted
    if (checking) begin
      if ($isunknown({row_ready, result_valid, result_drop, stat_busy}))
        fail("control output unknown");
      if (result_valid === 1'b1 && $isunknown(result_data))
        fail("result_data unknown while result_valid");
    end

    // a result stays until two cycles after it is taken
    if (checking && rst_core_n && reset_low_cycles == 0) begin
      if (pulse_history[2] && result_valid !== 1'b0)
        fail("result_valid not lowered in the second cycle after result_taken");
      if (last_valid && !pulse_history[2]
          && (result_valid !== 1'b1 || result_data !== last_data))
        fail("result word changed or dropped before it was taken");
    end

    if (checking && result_drop === 1'b1)
      drops_seen++;

    // take the word
    if (cooldown > 0)
      cooldown--;
    else if (checking && rst_core_n && result_valid === 1'b1) begin
      if (take_delay > 0)
        take_delay--;
      else begin
        pulse = 1'b1;
        cooldown = 2;
        if (taken_slow)
          take_delay = $urandom_range(40);
        last_progress = cycle;
        if (received >= results_due)
          fail($sformatf("result %016h with no occasion ended", result_data));
        else if (received >= expected_count)
          fail($sformatf("extra result %016h", result_data));
        else if (result_data !== expected[received])
          fail($sformatf("result %0d is %016h, expected %016h", received, result_data,
                         expected[received]));
        received++;
      end
    end

    result_taken <= pulse;
    pulse_history <= {pulse_history[1:0], pulse};
    last_valid <= checking && (result_valid === 1'b1) && rst_core_n;
    last_data <= result_data;

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("case %s: %0d of %0d results, %0d drops, %0d cycles", case_name, received,
             expected_count, drops_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
