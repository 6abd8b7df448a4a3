// ----------------------------------------------------------------------------
// reset_race_tb.sv : core reset against crossings in flight
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_race_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real HCLK_PERIOD  = 16.667;
  localparam real DM_PERIOD    = 32.552;
  localparam real WATCHDOG     = 30_000_000.0;
  localparam real DRIVE_DELAY  = 1.0;
  localparam real RESET_HOLD   = 1_000.0;
  localparam real READ_DELAY   = 500.0;
  localparam real DM_RELEASE   = 500.0;
  localparam int  MAX_ELEMENTS = 4096;
  localparam int  BINS         = 256;
  localparam int  WAIT_LIMIT   = 64;
  localparam int  MAX_ERRORS   = 20;

  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] ADDR_CELL         = 12'h010;
  localparam logic [11:0] ADDR_MEASURE      = 12'h014;
  localparam logic [11:0] ADDR_DETECT       = 12'h018;
  localparam logic [11:0] ADDR_PATH         = 12'h020;
  localparam logic [11:0] ADDR_PEAK         = 12'h024;
  localparam logic [11:0] ADDR_NOISE        = 12'h028;
  localparam logic [11:0] ADDR_SWEEP_CYCLES = 12'h02C;
  localparam logic [11:0] ADDR_PROFILE      = 12'h400;

  localparam logic [31:0] CTRL_START    = 32'h1;
  localparam logic [31:0] CTRL_ABORT    = 32'h2;
  localparam logic [31:0] BIT_BUSY      = 32'h01;
  localparam logic [31:0] EVENT_DONE    = 32'h02;
  localparam logic [31:0] EVENT_ABORTED = 32'h04;
  localparam logic [31:0] BIT_DETECTED  = 32'h10;
  localparam logic [31:0] BIT_CORE_DOWN = 32'h20;
  localparam logic [31:0] EVENTS_ALL    = 32'h0E;
  localparam logic [31:0] IRQ_BOTH      = 32'h06;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real core_period = 8.51;

  logic clk_core    = 1'b0;
  logic hclk        = 1'b0;
  logic clk_dm      = 1'b0;
  logic rst_core_n  = 1'b1;
  logic rst_dm_n    = 1'b1;
  logic ahb_hresetn = 1'b1;

  // Every generator stops low when the epoch moves on, so that the clocks
  // can be restarted together with the same phases before each trial.
  int      clock_epoch     = 0;
  realtime clocks_started  = 0.0;
  realtime last_hclk_rise  = 0.0;
  realtime irq_rise        = 0.0;
  logic    dm_ready_sample = 1'b0;

  task automatic core_clock(input int epoch);
    #0.9;
    while (epoch == clock_epoch) begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic host_clock(input int epoch);
    #2.3;
    while (epoch == clock_epoch) begin
      if (irq === 1'b1 && irq_rise == 0.0)
        irq_rise = last_hclk_rise;
      last_hclk_rise = $realtime;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  endtask

  // dm_ready is taken just before each rising edge, which is the value that
  // the edge transfers with
  task automatic demodulator_clock(input int epoch);
    #5.1;
    while (epoch == clock_epoch) begin
      dm_ready_sample = dm_ready;
      dm_edge_check();
      clk_dm = 1'b1;
      #(DM_PERIOD / 2.0);
      clk_dm = 1'b0;
      #(DM_PERIOD / 2.0);
    end
  endtask

  task automatic start_clocks();
    clocks_started = $realtime;
    fork
      core_clock(clock_epoch);
      host_clock(clock_epoch);
      demodulator_clock(clock_epoch);
    join_none
  endtask

  task automatic align_clocks();
    clock_epoch++;
    #(2.0 * DM_PERIOD);
    start_clocks();
  endtask

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        dm_valid = 1'b0;
  logic [15:0] dm_i     = '0;
  logic [15:0] dm_q     = '0;
  logic [7:0]  dm_tag   = '0;
  wire         dm_ready;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire  [7:0]  scan_out;

  otdoa_rx dut (
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (8'h00),
      .scan_out      (scan_out),
      .clk_dm        (clk_dm),
      .rst_dm_n      (rst_dm_n),
      .dm_valid      (dm_valid),
      .dm_ready      (dm_ready),
      .dm_i          (dm_i),
      .dm_q          (dm_q),
      .dm_tag        (dm_tag),
      .hclk          (hclk),
      .ahb_hresetn   (ahb_hresetn),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hreadyout),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata),
      .irq           (irq)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string test_name = "done_race";
  int    errors    = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%s, too many errors)", test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    $display("%0t ERROR %s", $time, message);
    $display("BENCH FAIL (%s)", test_name);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG);
    fatal("watchdog expired");
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [31:0] case_regs [0:2];
  logic [47:0] elements  [0:MAX_ELEMENTS-1];
  logic [31:0] expected  [0:BINS+3];
  int          element_count;
  int          lanes;

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name};
    for (int index = 0; index < MAX_ELEMENTS; index++)
      elements[index] = '0;
    $readmemh({directory, "/regs.hex"}, case_regs);
    $readmemh({directory, "/elements.hex"}, elements);
    $readmemh({directory, "/expected.hex"}, expected);

    element_count = 0;
    for (int index = 0; index < MAX_ELEMENTS; index++)
      if (elements[index][41]) begin
        element_count = index + 1;
        break;
      end
    if (element_count == 0 || expected[3] == 0)
      fatal({"case ", directory, " not readable"});
    lanes = 147456 / expected[3];
    $display("case %s: %0d elements, PATH %08h PEAK %08h NOISE %08h SWEEP_CYCLES %0d",
             name, element_count, expected[0], expected[1], expected[2], expected[3]);
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // One transfer at a time, responses taken at the falling edge of hclk
  event    address_taken;
  realtime data_edge;

  task automatic hclk_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits);
    bit ready;
    bit response;
    bit error_first;

    hclk_edge();
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    @(posedge hclk);
    -> address_taken;
    #(DRIVE_DELAY);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? write_data : 32'($urandom);

    waits       = 0;
    error       = 1'b0;
    error_first = 1'b0;
    forever begin
      @(negedge hclk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      if (response && !ready) begin
        if (error_first)
          fail($sformatf("access to %03h: ERROR response longer than two cycles", address));
        error_first = 1'b1;
      end else if (response) begin
        if (!error_first)
          fail($sformatf("access to %03h: ERROR response without its first cycle", address));
        error = 1'b1;
      end else begin
        if (error_first)
          fail($sformatf("access to %03h: ERROR response not completed", address));
        if (!ready)
          waits++;
      end
      if (waits > WAIT_LIMIT)
        fatal($sformatf("access to %03h: no response after %0d wait states", address, waits));
      @(posedge hclk);
      if (ready)
        break;
    end
    data_edge = $realtime;
    #(DRIVE_DELAY);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          waits;
    ahb_transfer(1'b1, address, data, unused, error, waits);
    if (error || waits != 0)
      fail($sformatf("write to %03h: error %b, %0d wait states", address, error, waits));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, '0, data, error, waits);
    if (error || waits != 0)
      fail($sformatf("read of %03h: error %b, %0d wait states", address, error, waits));
    if ($isunknown(data))
      fail($sformatf("read of %03h: %h has unknown bits", address, data));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: read %08h, expected %08h", what, data, value));
  endtask

  // --------------------------------------------------------------------------
  // Demodulator source
  // --------------------------------------------------------------------------

  bit sender_finished = 1'b1;
  bit stream_on       = 1'b0;

  task automatic dm_edge();
    @(posedge clk_dm);
    #(DRIVE_DELAY);
  endtask

  task automatic dm_idle();
    dm_valid <= 1'b0;
    dm_i     <= 16'($urandom);
    dm_q     <= 16'($urandom);
    dm_tag   <= 8'($urandom);
  endtask

  task automatic dm_send(input int count);
    bit taken;
    dm_edge();
    for (int index = 0; index < count; index++) begin
      dm_valid <= 1'b1;
      dm_tag   <= elements[index][39:32];
      dm_i     <= elements[index][31:16];
      dm_q     <= elements[index][15:0];
      do begin
        @(negedge clk_dm);
        taken = dm_ready && rst_dm_n;
        dm_edge();
      end while (!taken);
    end
    dm_idle();
  endtask

  task automatic dm_send_background(input int count);
    sender_finished = 1'b0;
    fork
      begin
        dm_send(count);
        sender_finished = 1'b1;
      end
    join_none
  endtask

  // Valid in every clk_dm cycle with a tag that never opens a capture
  task automatic dm_stream();
    stream_on = 1'b1;
    fork
      begin
        dm_edge();
        while (stream_on) begin
          dm_valid <= 1'b1;
          dm_tag   <= 8'h01;
          dm_i     <= 16'($urandom);
          dm_q     <= 16'($urandom);
          dm_edge();
        end
        dm_idle();
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Demodulator port check at every rising edge of clk_dm
  // --------------------------------------------------------------------------

  bit      dm_watch        = 1'b0;
  realtime core_reset_time = 0.0;
  realtime last_release    = 0.0;
  int      edges_in_reset  = 0;
  int      edges_open      = 0;
  int      first_open      = 0;
  realtime first_open_time = 0.0;
  realtime dm_ready_again  = 0.0;

  function automatic void dm_edge_check();
    if (!dm_watch)
      return;
    if (!rst_core_n) begin
      edges_in_reset++;
      if (dm_ready_sample !== 1'b0) begin
        edges_open++;
        if (first_open == 0) begin
          first_open      = edges_in_reset;
          first_open_time = $realtime - core_reset_time;
        end
      end
    end else if (dm_ready_sample === 1'b1 && dm_ready_again == 0.0 && last_release > 0.0) begin
      dm_ready_again = $realtime;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register sequences
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] status;
    logic [31:0] path;
    logic [31:0] peak;
    logic [31:0] noise;
    logic [31:0] sweep;
  } results_t;

  results_t held;

  function automatic logic [31:0] status_word(input bit done, input bit aborted, input bit detected,
                                              input bit core_down);
    return (32'(lanes) << 16) | {26'd0, core_down, detected, 1'b0, aborted, done, 1'b0};
  endfunction

  function automatic results_t expected_results();
    results_t item;
    item.status = status_word(1'b1, 1'b0, expected[0][16], 1'b0);
    item.path   = expected[0];
    item.peak   = expected[1];
    item.noise  = expected[2];
    item.sweep  = expected[3];
    return item;
  endfunction

  function automatic string show(input results_t item);
    return $sformatf("STATUS %08h PATH %08h PEAK %08h NOISE %08h SWEEP_CYCLES %08h",
                     item.status, item.path, item.peak, item.noise, item.sweep);
  endfunction

  task automatic read_results(output results_t item);
    read_register(ADDR_STATUS, item.status);
    read_register(ADDR_PATH, item.path);
    read_register(ADDR_PEAK, item.peak);
    read_register(ADDR_NOISE, item.noise);
    read_register(ADDR_SWEEP_CYCLES, item.sweep);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    for (int attempt = 0; ; attempt++) begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value)
        break;
      if (attempt >= limit)
        fatal($sformatf("%s: STATUS %08h after %0d reads", what, status, attempt + 1));
    end
  endtask

  task automatic wait_core_up();
    wait_status(BIT_CORE_DOWN, 32'h0, 600, "core link not up");
  endtask

  task automatic clear_events();
    write_register(ADDR_STATUS, EVENTS_ALL);
  endtask

  task automatic configure(input logic [31:0] detect);
    write_register(ADDR_CELL, case_regs[0]);
    write_register(ADDR_MEASURE, case_regs[1]);
    write_register(ADDR_DETECT, detect);
    write_register(ADDR_IRQ_ENABLE, IRQ_BOTH);
  endtask

  // The second setting scales the power down by four, so its PEAK and NOISE
  // differ from the case's own and a result from either is told apart.
  function automatic logic [31:0] other_detect();
    logic [31:0] detect;
    detect       = case_regs[2];
    detect[13:8] = detect[13:8] + 6'd1;
    return detect;
  endfunction

  task automatic reset_all();
    dm_idle();
    #1;
    rst_core_n  = 1'b0;
    rst_dm_n    = 1'b0;
    ahb_hresetn = 1'b0;
    #300;
    rst_core_n = 1'b1;
    #37;
    rst_dm_n = 1'b1;
    hclk_edge();
    ahb_hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    wait_core_up();
  endtask

  task automatic pulse_core_reset();
    #3.7;
    rst_core_n = 1'b0;
    #400;
    rst_core_n = 1'b1;
    wait_core_up();
  endtask

  task automatic launch(input logic [31:0] detect);
    configure(detect);
    write_register(ADDR_CTRL, CTRL_START);
    check_register(ADDR_STATUS, held.status & (BIT_DETECTED | 32'h7_0000) | BIT_BUSY, "STATUS after START");
    irq_rise = 0.0;
    #4000;
    dm_send_background(element_count);
  endtask

  // Runs one measurement to its end and gives the time of the hclk edge at
  // which irq rose, counted from the restart of the clocks
  task automatic measure(input logic [31:0] detect, output realtime finish, output results_t item);
    launch(detect);
    wait (irq_rise != 0.0);
    finish = irq_rise - clocks_started;
    #(READ_DELAY);
    read_results(item);
  endtask

  typedef enum {OUTCOME_WRONG, OUTCOME_DONE, OUTCOME_ABORTED} outcome_t;

  // Both outcomes that the interface allows while the core is still in reset
  function automatic outcome_t judge(input results_t item, input results_t previous, input results_t latest,
                                     input bit allow_done, input string what);
    results_t done_view;
    results_t abort_view;
    done_view         = latest;
    done_view.status  = status_word(1'b1, 1'b0, latest.status[4], 1'b1);
    abort_view        = previous;
    abort_view.status = status_word(1'b0, 1'b1, previous.status[4], 1'b1);
    if (allow_done && item === done_view)
      return OUTCOME_DONE;
    if (item === abort_view)
      return OUTCOME_ABORTED;
    if (allow_done)
      fail($sformatf("%s: %s, expected DONE with %s or ABORTED with %s", what, show(item), show(latest),
                     show(previous)));
    else
      fail($sformatf("%s: %s, expected ABORTED with %s", what, show(item), show(previous)));
    return OUTCOME_WRONG;
  endfunction

  // After a wrong outcome the held results are those of the case again, so
  // that the next trial is judged on its own
  task automatic restore();
    realtime  finish;
    results_t item;
    pulse_core_reset();
    read_results(held);
    clear_events();
    align_clocks();
    measure(case_regs[2], finish, item);
    if (item !== expected_results())
      fatal($sformatf("restoring measurement: %s, expected %s", show(item), show(expected_results())));
    held = item;
  endtask

  // --------------------------------------------------------------------------
  // Result crossing
  // --------------------------------------------------------------------------

  task automatic test_done_race();
    localparam int TRIALS = 10;
    real         offsets [TRIALS] = '{0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 1.75, 2.0, 2.5, 3.0};
    realtime     finish_times [2];
    results_t    outcome [2];
    logic [31:0] setting [2];
    results_t    item;
    int          next;
    int          counts [3];
    outcome_t    verdict;

    setting[0] = case_regs[2];
    setting[1] = other_detect();

    // References without reset
    for (int index = 0; index < 2; index++) begin
      pulse_core_reset();
      clear_events();
      align_clocks();
      measure(setting[index], finish_times[index], outcome[index]);
      $display("%0t reference %0d: DONE at %0.3f ns after the restart, %s", $time, index, finish_times[index],
               show(outcome[index]));
      held = outcome[index];
    end
    if (outcome[0] !== expected_results())
      fatal($sformatf("reference result %s, expected %s", show(outcome[0]), show(expected_results())));
    if (outcome[1].peak == outcome[0].peak || outcome[1].noise == outcome[0].noise || outcome[1].peak == 0)
      fatal("second setting gives no other result");

    // The two settings can end an hclk cycle apart, so each trial takes the
    // reference of its own setting
    $display("the references end %0.3f ns apart", finish_times[1] - finish_times[0]);

    // Trials from the same state with a reset ahead of the edge
    counts = '{0, 0, 0};
    for (int trial = 0; trial < TRIALS; trial++) begin
      realtime reset_time;
      next = held.peak == outcome[0].peak ? 1 : 0;
      pulse_core_reset();
      clear_events();
      align_clocks();
      reset_time = clocks_started + finish_times[next] - offsets[trial] * HCLK_PERIOD;
      fork
        begin
          #(reset_time - $realtime);
          rst_core_n = 1'b0;
          #(RESET_HOLD);
          rst_core_n = 1'b1;
        end
      join_none
      launch(setting[next]);
      if ($realtime < reset_time)
        #(reset_time - $realtime);
      #(READ_DELAY);
      wait (sender_finished);
      read_results(item);
      verdict = judge(item, held, outcome[next], 1'b1, $sformatf("reset %0.2f hclk cycles before DONE", offsets[trial]));
      counts[verdict]++;
      $display("%0t trial %0d: reset %0.2f hclk cycles before DONE, irq edge %0.3f ns after the restart: %s, %s",
               $time, trial, offsets[trial], irq_rise - clocks_started, verdict.name(), show(item));
      if (verdict == OUTCOME_DONE && (irq_rise - clocks_started - finish_times[next] > 0.01 ||
                                      finish_times[next] - (irq_rise - clocks_started) > 0.01))
        $display("note: DONE came %0.3f ns off the reference", irq_rise - clocks_started - finish_times[next]);

      wait (rst_core_n === 1'b1);
      wait_core_up();
      read_results(item);
      item.status &= ~BIT_CORE_DOWN;
      case (verdict)
        OUTCOME_DONE:    held = outcome[next];
        OUTCOME_ABORTED: held.status = status_word(1'b0, 1'b1, held.status[4], 1'b0);
        default:         restore();
      endcase
      if (verdict != OUTCOME_WRONG && item !== held)
        fail($sformatf("after the link is up: %s, expected %s", show(item), show(held)));
    end
    $display("outcomes of %0d trials: %0d DONE, %0d ABORTED, %0d wrong", TRIALS, counts[OUTCOME_DONE],
             counts[OUTCOME_ABORTED], counts[OUTCOME_WRONG]);
  endtask

  // --------------------------------------------------------------------------
  // Abort report crossing
  // --------------------------------------------------------------------------

  task automatic test_abort_race();
    localparam int TRIALS = 21;
    results_t item;
    results_t previous;
    realtime  finish;
    outcome_t verdict;
    int       wrong;

    pulse_core_reset();
    clear_events();
    align_clocks();
    measure(case_regs[2], finish, held);
    if (held !== expected_results())
      fatal($sformatf("first result %s, expected %s", show(held), show(expected_results())));

    wrong = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      real offset;
      offset = 2.0 + 0.25 * trial;
      clear_events();
      previous = held;
      write_register(ADDR_CTRL, CTRL_START);
      #1000;
      write_register(ADDR_CTRL, CTRL_ABORT);
      #(data_edge + offset * HCLK_PERIOD - $realtime);
      rst_core_n = 1'b0;
      #(READ_DELAY);
      read_results(item);
      verdict = judge(item, previous, previous, 1'b0,
                      $sformatf("reset %0.2f hclk cycles after the ABORT write", offset));
      $display("%0t trial %0d: reset %0.2f hclk cycles after the ABORT write: %s, %s", $time, trial, offset,
               verdict.name(), show(item));
      #(RESET_HOLD - READ_DELAY);
      rst_core_n = 1'b1;
      wait_core_up();

      if (verdict == OUTCOME_WRONG) begin
        wrong++;
        restore();
      end else begin
        held.status = status_word(1'b0, 1'b1, held.status[4], 1'b0);
        read_results(item);
        if (item !== held)
          fail($sformatf("after the link is up: %s, expected %s", show(item), show(held)));
      end
    end
    $display("outcomes of %0d trials: %0d ABORTED, %0d wrong", TRIALS, TRIALS - wrong, wrong);
  endtask

  // --------------------------------------------------------------------------
  // Profile read crossing
  // --------------------------------------------------------------------------

  task automatic test_profile_race();
    localparam int TRIALS = 13;
    realtime     finish;
    logic [31:0] data;
    bit          error;
    int          waits;
    int          error_count;
    string       response;

    pulse_core_reset();
    clear_events();
    align_clocks();
    measure(case_regs[2], finish, held);
    if (held !== expected_results())
      fatal($sformatf("first result %s, expected %s", show(held), show(expected_results())));

    error_count = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      real         offset;
      int          bin;
      logic [11:0] address;
      offset  = 5.5 + 0.25 * trial;
      bin     = 7 + 19 * trial;
      address = ADDR_PROFILE + 12'(4 * bin);
      fork
        begin
          @(address_taken);
          #(offset * HCLK_PERIOD);
          rst_core_n = 1'b0;
          #(RESET_HOLD);
          rst_core_n = 1'b1;
        end
      join_none
      ahb_transfer(1'b0, address, '0, data, error, waits);
      if (error)
        error_count++;
      else if (data !== expected[4 + bin] || waits == 0)
        fail($sformatf("PROFILE[%0d] with reset %0.2f hclk cycles after the address phase: OKAY %08h after %0d waits, expected %08h or ERROR",
                       bin, offset, data, waits, expected[4 + bin]));
      response = error ? "ERROR" : "OKAY";
      $display("%0t trial %0d: PROFILE[%0d], reset %0.2f hclk cycles after the address phase: %s %08h, %0d waits",
               $time, trial, bin, offset, response, data, waits);

      wait (rst_core_n === 1'b1);
      wait_core_up();
      ahb_transfer(1'b0, address, '0, data, error, waits);
      if (error || data !== expected[4 + bin])
        fail($sformatf("PROFILE[%0d] after the link is up: error %b, %08h, expected %08h", bin, error, data,
                       expected[4 + bin]));
    end
    $display("%0d of %0d reads ended with ERROR", error_count, TRIALS);
  endtask

  // --------------------------------------------------------------------------
  // Demodulator port in core reset
  // --------------------------------------------------------------------------

  task automatic test_dm_ready();
    localparam int TRIALS = 8;
    realtime  finish;
    results_t item;

    dm_stream();
    repeat (40) @(posedge clk_dm);
    dm_watch = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      real   phase;
      bit    with_dm;
      string overlap;
      phase   = (trial + 0.5) * DM_PERIOD / TRIALS;
      with_dm = trial >= TRIALS - 2;
      @(posedge clk_dm);
      if (dm_ready_sample !== 1'b1)
        fail($sformatf("trial %0d: dm_ready %b before the reset with both links up", trial, dm_ready_sample));
      #(phase);
      edges_in_reset  = 0;
      edges_open      = 0;
      first_open      = 0;
      last_release    = 0.0;
      dm_ready_again  = 0.0;
      rst_core_n      = 1'b0;
      core_reset_time = $realtime;

      // The last trials overlap a demodulator reset that ends later
      #200;
      if (with_dm)
        rst_dm_n = 1'b0;
      #200;
      rst_core_n = 1'b1;
      if (with_dm) begin
        #100;
        rst_dm_n = 1'b1;
      end
      last_release = $realtime;

      #(DM_RELEASE);
      if (edges_open > 0)
        fail($sformatf("trial %0d: dm_ready high at %0d clk_dm edges in the core reset, the first at edge %0d, %0.2f ns after the assertion",
                       trial, edges_open, first_open, first_open_time));
      if (dm_ready_again == 0.0)
        fail($sformatf("trial %0d: dm_ready not high within %0.0f ns of the last release", trial, DM_RELEASE));
      overlap = with_dm ? " with rst_dm_n" : "";
      $display("%0t trial %0d: rst_core_n asserted %0.2f ns after a clk_dm edge%s, dm_ready high again %0.1f ns after the last release",
               $time, trial, phase, overlap, dm_ready_again == 0.0 ? -1.0 : dm_ready_again - last_release);
      wait_core_up();
      #200;
    end
    dm_watch  = 1'b0;
    stream_on = 1'b0;
    repeat (2) @(posedge clk_dm);

    // A measurement after the resets
    clear_events();
    held = '0;
    held.status = 32'(lanes) << 16;
    measure(case_regs[2], finish, item);
    if (item !== expected_results())
      fail($sformatf("measurement after the resets: %s, expected %s", show(item), show(expected_results())));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    realtime begun;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    $display("test %s, clk_core period %0.3f ns", test_name, core_period);
    start_clocks();
    load_case("small");
    held = '0;
    held.status = 32'(lanes) << 16;
    reset_all();

    case (test_name)
      "done_race":    test_done_race();
      "abort_race":   test_abort_race();
      "profile_race": test_profile_race();
      "dm_ready":     test_dm_ready();
      default:        fatal({"unknown test ", test_name});
    endcase

    repeat (4) @(posedge hclk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%s, %0d errors)", test_name, errors);
    $finish;
  end

endmodule
