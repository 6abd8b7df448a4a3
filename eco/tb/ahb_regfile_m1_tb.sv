// ----------------------------------------------------------------------------
// ahb_regfile_m1_tb.sv : register file event flags under START
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module ahb_regfile_m1_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real HCLK_PERIOD = 16.667;
  localparam real WATCHDOG    = 2_000_000.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  LANES       = 2;
  localparam int  MAX_ERRORS  = 20;
  localparam int  WAIT_LIMIT  = 64;
  localparam int  MAX_LATENCY = 12;
  localparam int  MAX_OFFSET  = 2;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;

  localparam logic [31:0] ID_VALUE   = 32'h4F54_0002;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;

  localparam logic [31:0] BIT_BUSY      = 32'h001;
  localparam logic [31:0] BIT_DONE      = 32'h002;
  localparam logic [31:0] BIT_ABORTED   = 32'h004;
  localparam logic [31:0] BIT_IGNORED   = 32'h008;
  localparam logic [31:0] BIT_CORE_DOWN = 32'h020;
  localparam logic [31:0] BIT_CLIP      = 32'h100;
  localparam logic [31:0] EVENT_FLAGS   = BIT_DONE | BIT_ABORTED | BIT_IGNORED;
  localparam logic [31:0] ALL_FLAGS     = EVENT_FLAGS | BIT_CLIP;
  localparam logic [31:0] STATUS_MASK   = BIT_BUSY | ALL_FLAGS | BIT_CORE_DOWN;
  localparam logic [31:0] IRQ_BOTH      = BIT_DONE | BIT_ABORTED;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

`ifdef CLIP_REVISION
  localparam bit    CLIP_REVISION = 1'b1;
  localparam string REVISION      = "clip_m1";
`else
  localparam bit    CLIP_REVISION = 1'b0;
  localparam string REVISION      = "m1";
`endif

  typedef enum int {
    EVENT_RESULT = 0,
    EVENT_ABORT  = 1,
    EVENT_CLIP   = 2
  } event_kind_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  // --------------------------------------------------------------------------
  // Clock and register file
  // --------------------------------------------------------------------------

  logic hclk    = 1'b0;
  logic hresetn = 1'b0;

  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  int unsigned cycle = 0;

  always @(posedge hclk)
    cycle <= cycle + 1;

  logic        hsel        = 1'b0;
  logic [11:0] haddr       = '0;
  logic [1:0]  htrans      = HTRANS_IDLE;
  logic        hwrite      = 1'b0;
  logic [2:0]  hsize       = 3'b010;
  logic [31:0] hwdata      = '0;
  logic        core_up     = 1'b0;
  logic        done_toggle = 1'b0;
  logic        clip_toggle = 1'b0;
  logic        res_aborted = 1'b0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        start_toggle;
  logic        abort_toggle;
  logic        preq_toggle;
  logic [7:0]  preq_addr;
  logic        clip_ack_toggle;
  logic [11:0] cfg_cell_id;
  logic        cfg_crs;
  logic [3:0]  cfg_subframe;
  logic [3:0]  cfg_num_hops;
  logic [3:0]  cfg_num_occasions;
  logic [7:0]  cfg_seq_offset;
  logic [7:0]  cfg_threshold;
  logic [5:0]  cfg_power_shift;

  ahb_regfile #(
      .LANES (LANES)
  ) dut (
      .hclk              (hclk),
      .hresetn           (hresetn),
      .hsel              (hsel),
      .haddr             (haddr),
      .htrans            (htrans),
      .hwrite            (hwrite),
      .hsize             (hsize),
      .hwdata            (hwdata),
      .hready            (hreadyout),
      .hreadyout         (hreadyout),
      .hresp             (hresp),
      .hrdata            (hrdata),
      .irq               (irq),
      .core_up           (core_up),
      .start_toggle      (start_toggle),
      .abort_toggle      (abort_toggle),
      .done_toggle       (done_toggle),
      .preq_toggle       (preq_toggle),
      .preq_addr         (preq_addr),
      .pack_toggle       (1'b0),
      .pack_data         (32'd0),
`ifdef CLIP_REVISION
      .clip_toggle       (clip_toggle),
      .clip_ack_toggle   (clip_ack_toggle),
`endif
      .cfg_cell_id       (cfg_cell_id),
      .cfg_crs           (cfg_crs),
      .cfg_subframe      (cfg_subframe),
      .cfg_num_hops      (cfg_num_hops),
      .cfg_num_occasions (cfg_num_occasions),
      .cfg_seq_offset    (cfg_seq_offset),
      .cfg_threshold     (cfg_threshold),
      .cfg_power_shift   (cfg_power_shift),
      .res_aborted       (res_aborted),
      .res_detected      (1'b1),
      .res_path_bin      (8'd37),
      .res_fraction      (8'd12),
      .res_peak          (32'd5000),
      .res_noise         (32'd40),
      .res_sweep_cycles  (18'd73728)
  );

`ifndef CLIP_REVISION
  assign clip_ack_toggle = 1'b0;
`endif

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  function automatic void expect_status(input logic [31:0] status, input logic [31:0] expected, input string what);
    checks++;
    if ((status & STATUS_MASK) !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, expected, STATUS_MASK));
  endfunction

  function automatic void expect_irq(input logic level, input logic expected, input string what);
    checks++;
    if (level !== expected)
      fail($sformatf("%s: irq %b, expected %b", what, level, expected));
  endfunction

  initial begin
    #(WATCHDOG);
    $display("%0t ERROR watchdog expired", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  task automatic hclk_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Returns just after the given edge
  task automatic wait_cycle(input int unsigned target);
    if (cycle > target)
      fail($sformatf("schedule missed: edge %0d already passed at edge %0d", target, cycle));
    while (cycle < target)
      hclk_edge();
  endtask

  function automatic transfer_t write_of(input logic [11:0] address, input logic [31:0] data);
    transfer_t transfer;
    transfer.write   = 1'b1;
    transfer.address = address;
    transfer.data    = data;
    return transfer;
  endfunction

  function automatic transfer_t read_of(input logic [11:0] address);
    transfer_t transfer;
    transfer.write   = 1'b0;
    transfer.address = address;
    transfer.data    = '0;
    return transfer;
  endfunction

  // Transfers go back to back, the first address phase at the next edge.
  // Register accesses take no wait states, so hready is the slave's own.
  task automatic ahb_run(input transfer_t transfers[$], output logic [31:0] read_data[$]);
    read_data = {};
    for (int index = 0; index <= transfers.size(); index++) begin
      if (index < transfers.size()) begin
        hsel   <= 1'b1;
        htrans <= HTRANS_NONSEQ;
        haddr  <= transfers[index].address;
        hwrite <= transfers[index].write;
        hsize  <= 3'b010;
      end else begin
        hsel   <= 1'b0;
        htrans <= HTRANS_IDLE;
        hwrite <= 1'b0;
      end
      if (index > 0)
        hwdata <= transfers[index - 1].write ? transfers[index - 1].data : 32'd0;

      @(negedge hclk);
      if (index > 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("register access at %03h: hreadyout %b hresp %b", transfers[index - 1].address,
                         hreadyout, hresp));
        if (!transfers[index - 1].write)
          read_data.push_back(hrdata);
      end
      hclk_edge();
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfer_t   transfers[$];
    logic [31:0] read_data[$];
    transfers.push_back(write_of(address, data));
    ahb_run(transfers, read_data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer_t   transfers[$];
    logic [31:0] read_data[$];
    transfers.push_back(read_of(address));
    ahb_run(transfers, read_data);
    data = read_data[0];
  endtask

  // A write and a STATUS read in the next cycle, with irq after the write
  task automatic write_and_look(input logic [11:0] address, input logic [31:0] data, output logic [31:0] status,
                                output logic level);
    transfer_t   transfers[$];
    logic [31:0] read_data[$];
    int unsigned write_edge;
    transfers.push_back(write_of(address, data));
    transfers.push_back(read_of(ADDR_STATUS));
    write_edge = cycle + 2;
    fork
      ahb_run(transfers, read_data);
      begin
        wait_cycle(write_edge);
        level = irq;
      end
    join
    status = read_data[0];
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    for (int attempt = 0; ; attempt++) begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value)
        break;
      if (attempt >= WAIT_LIMIT) begin
        fail($sformatf("%s: STATUS %08h after %0d reads", what, status, attempt + 1));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  // The core's done toggle carries a result or an abort, told apart by
  // res_aborted. A clip toggle may flip again only after its acknowledge.

  int latency[3];

  function automatic logic [31:0] flag_of(input event_kind_t kind);
    case (kind)
      EVENT_RESULT: return BIT_DONE;
      EVENT_ABORT:  return BIT_ABORTED;
      default:      return BIT_CLIP;
    endcase
  endfunction

  task automatic wait_clip_ack();
    for (int attempt = 0; clip_ack_toggle !== clip_toggle; attempt++) begin
      if (attempt >= WAIT_LIMIT) begin
        fail("clip event never acknowledged");
        break;
      end
      hclk_edge();
    end
  endtask

  // res_aborted settles a cycle before the toggle, as the core holds it
  task automatic prepare_event(input event_kind_t kind);
    if (kind == EVENT_CLIP) begin
      wait_clip_ack();
    end else begin
      res_aborted <= kind == EVENT_ABORT;
      hclk_edge();
    end
  endtask

  task automatic flip_event(input event_kind_t kind);
    if (kind == EVENT_CLIP)
      clip_toggle <= ~clip_toggle;
    else
      done_toggle <= ~done_toggle;
  endtask

  task automatic send_event(input event_kind_t kind);
    logic [31:0] status;
    prepare_event(kind);
    flip_event(kind);
    wait_status(flag_of(kind), flag_of(kind), $sformatf("%s not delivered", kind.name()), status);
    if (kind == EVENT_CLIP)
      wait_clip_ack();
  endtask

  // Edges from a flip to the edge that sets its flag, taken from STATUS
  // reads in every cycle. A read addressed at an edge shows that edge's
  // update.
  task automatic measure_latency(input event_kind_t kind);
    transfer_t   transfers[$];
    logic [31:0] read_data[$];
    prepare_event(kind);
    for (int index = 0; index < MAX_LATENCY; index++)
      transfers.push_back(read_of(ADDR_STATUS));
    flip_event(kind);
    ahb_run(transfers, read_data);
    latency[kind] = 0;
    foreach (read_data[index]) begin
      if (latency[kind] == 0 && (read_data[index] & flag_of(kind)) != 0)
        latency[kind] = index + 1;
    end
    if (latency[kind] == 0)
      fail($sformatf("%s: flag not set within %0d cycles", kind.name(), MAX_LATENCY));
    else
      $display("%0t %s lands %0d hclk edges after its toggle", $time, kind.name(), latency[kind]);
    if (kind == EVENT_CLIP)
      wait_clip_ack();
  endtask

  // --------------------------------------------------------------------------
  // Flag set-up
  // --------------------------------------------------------------------------

  function automatic logic [31:0] status_of(input bit busy, input logic [31:0] flags, input bit core_down = 1'b0);
    logic [31:0] status;
    status = flags & (CLIP_REVISION ? ALL_FLAGS : EVENT_FLAGS);
    if (busy)
      status |= BIT_BUSY;
    if (core_down)
      status |= BIT_CORE_DOWN;
    return status;
  endfunction

  function automatic logic irq_of(input logic [31:0] flags, input logic [31:0] enables);
    return |(flags & enables & IRQ_BOTH);
  endfunction

  task automatic end_measurement();
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status & BIT_BUSY) begin
      prepare_event(EVENT_ABORT);
      flip_event(EVENT_ABORT);
      wait_status(BIT_BUSY, 32'h0, "BUSY held after an abort report", status);
    end
  endtask

  task automatic clear_flags();
    logic [31:0] status;
    end_measurement();
    write_register(ADDR_STATUS, ALL_FLAGS);
    read_register(ADDR_STATUS, status);
    expect_status(status, status_of(0, 0), "idle and clear");
  endtask

  // Reaches DONE, ABORTED, START_IGNORED and CLIP all set while idle, then
  // clears what is not wanted. The abort report while idle can't come from
  // the core, but the register file takes it as any other.
  task automatic set_flags(input logic [31:0] flags);
    logic [31:0] status;
    clear_flags();
    write_register(ADDR_CTRL, CTRL_START);
    write_register(ADDR_CTRL, CTRL_START);
    send_event(EVENT_RESULT);
    send_event(EVENT_ABORT);
    if (CLIP_REVISION)
      send_event(EVENT_CLIP);
    write_register(ADDR_STATUS, ALL_FLAGS & ~flags);
    read_register(ADDR_STATUS, status);
    expect_status(status, status_of(0, flags), $sformatf("flags %03h set", flags));
  endtask

  // --------------------------------------------------------------------------
  // CTRL writes against the flags
  // --------------------------------------------------------------------------

  task automatic check_start_alone(input logic [31:0] flags, input logic [31:0] enables);
    logic [31:0] status;
    logic        level;
    string       what;
    what = $sformatf("accepted START, flags %03h, enables %0h", flags, enables);
    write_register(ADDR_IRQ_ENABLE, enables);
    set_flags(flags);
    expect_irq(irq, irq_of(flags, enables), {what, ", before"});
    write_and_look(ADDR_CTRL, CTRL_START, status, level);
    expect_status(status, status_of(1, flags & BIT_CLIP), what);
    expect_irq(level, 1'b0, what);
    end_measurement();
  endtask

  // START with the core link down
  task automatic check_start_core_down();
    logic [31:0] status;
    logic        level;
    write_register(ADDR_IRQ_ENABLE, IRQ_BOTH);
    set_flags(BIT_DONE | BIT_ABORTED | BIT_CLIP);

    // The core clears its toggles while the link is down, and the link
    // stays down until the cleared toggles have passed the synchronizers
    core_up     <= 1'b0;
    done_toggle <= 1'b0;
    clip_toggle <= 1'b0;
    repeat (latency[EVENT_RESULT] + 2) hclk_edge();
    write_and_look(ADDR_CTRL, CTRL_START, status, level);
    expect_status(status, status_of(0, ALL_FLAGS, 1), "START while CORE_DOWN");
    expect_irq(level, 1'b1, "START while CORE_DOWN");
    write_and_look(ADDR_CTRL, CTRL_START | CTRL_ABORT, status, level);
    expect_status(status, status_of(0, ALL_FLAGS, 1), "START and ABORT while CORE_DOWN");
    expect_irq(level, 1'b1, "START and ABORT while CORE_DOWN");
    core_up <= 1'b1;
    repeat (2) hclk_edge();
    read_register(ADDR_STATUS, status);
    expect_status(status, status_of(0, ALL_FLAGS), "core link up again");
  endtask

  // Idle rows of the CTRL table with every flag set beforehand
  task automatic check_ctrl_idle();
    logic [31:0] status;
    logic        level;
    write_register(ADDR_IRQ_ENABLE, IRQ_BOTH);

    set_flags(ALL_FLAGS);
    write_and_look(ADDR_CTRL, CTRL_ABORT, status, level);
    expect_status(status, status_of(0, ALL_FLAGS), "ABORT while idle");
    expect_irq(level, 1'b1, "ABORT while idle");
    write_and_look(ADDR_CTRL, 32'h0, status, level);
    expect_status(status, status_of(0, ALL_FLAGS), "CTRL write of 0");
    expect_irq(level, 1'b1, "CTRL write of 0");

    write_and_look(ADDR_CTRL, CTRL_START | CTRL_ABORT, status, level);
    expect_status(status, status_of(1, BIT_CLIP), "START and ABORT while idle");
    expect_irq(level, 1'b0, "START and ABORT while idle");

    write_and_look(ADDR_CTRL, CTRL_START, status, level);
    expect_status(status, status_of(1, BIT_IGNORED | BIT_CLIP), "START while BUSY");
    expect_irq(level, 1'b0, "START while BUSY");
    end_measurement();
  endtask

  // --------------------------------------------------------------------------
  // Writes in the cycle an event lands
  // --------------------------------------------------------------------------

  // The write's data phase ends at edge write_edge and the event lands at
  // write_edge + offset. The STATUS read right behind the write shows
  // write_edge's update, and irq is taken just after it.
  task automatic write_against_event(input event_kind_t kind, input int offset, input logic [11:0] address,
                                     input logic [31:0] data, output logic [31:0] next_status,
                                     output logic next_level);
    transfer_t   transfers[$];
    logic [31:0] read_data[$];
    int unsigned write_edge;
    int unsigned flip_edge;
    prepare_event(kind);
    transfers.push_back(write_of(address, data));
    transfers.push_back(read_of(ADDR_STATUS));
    write_edge = cycle + latency[kind] + MAX_OFFSET + 2;
    flip_edge  = write_edge + offset - latency[kind];
    fork
      begin
        wait_cycle(flip_edge);
        flip_event(kind);
      end
      begin
        wait_cycle(write_edge - 2);
        ahb_run(transfers, read_data);
      end
      begin
        wait_cycle(write_edge);
        next_level = irq;
      end
    join
    next_status = read_data[0];
    repeat (latency[kind] + MAX_OFFSET) hclk_edge();
    if (kind == EVENT_CLIP)
      wait_clip_ack();
  endtask

  task automatic check_start_against(input event_kind_t kind, input int offset);
    logic [31:0] preset;
    logic [31:0] flag;
    logic [31:0] status;
    logic [31:0] expected;
    logic        level;
    bit          lands_after;
    bit          ends_measurement;
    string       what;
    what             = $sformatf("accepted START, %s at offset %0d", kind.name(), offset);
    flag             = flag_of(kind);
    lands_after      = offset > 0;
    ends_measurement = kind != EVENT_CLIP && lands_after;
    preset           = kind == EVENT_CLIP ? EVENT_FLAGS : ALL_FLAGS;
    write_register(ADDR_IRQ_ENABLE, IRQ_BOTH);
    set_flags(preset);

    // Snapshot right after the START
    write_against_event(kind, offset, ADDR_CTRL, CTRL_START, status, level);
    expected = preset & BIT_CLIP;
    if (offset == 0 || (kind == EVENT_CLIP && offset < 0))
      expected |= flag;
    expect_status(status, status_of(1, expected), what);
    expect_irq(level, irq_of(expected, IRQ_BOTH), what);

    // Once the event has landed
    if (offset >= 0 || kind == EVENT_CLIP)
      expected |= flag;
    read_register(ADDR_STATUS, status);
    expect_status(status, status_of(!ends_measurement, expected), {what, ", later"});
    expect_irq(irq, irq_of(expected, IRQ_BOTH), {what, ", later"});

    // An ignored START clears nothing, with DONE or ABORTED set while BUSY
    if (offset == 0 && kind != EVENT_CLIP) begin
      write_and_look(ADDR_CTRL, CTRL_START, status, level);
      expect_status(status, status_of(1, expected | BIT_IGNORED), {what, ", START while BUSY"});
      expect_irq(level, 1'b1, {what, ", START while BUSY"});
      write_and_look(ADDR_CTRL, CTRL_ABORT, status, level);
      expect_status(status, status_of(1, expected | BIT_IGNORED), {what, ", ABORT while BUSY"});
      expect_irq(level, 1'b1, {what, ", ABORT while BUSY"});
      write_register(ADDR_STATUS, BIT_IGNORED);
      write_and_look(ADDR_CTRL, CTRL_START | CTRL_ABORT, status, level);
      expect_status(status, status_of(1, expected | BIT_IGNORED), {what, ", START and ABORT while BUSY"});
      expect_irq(level, 1'b1, {what, ", START and ABORT while BUSY"});
    end
    end_measurement();
  endtask

  // W1C write of the flag while idle
  task automatic check_clear_against(input event_kind_t kind, input int offset);
    logic [31:0] flag;
    logic [31:0] status;
    logic        level;
    string       what;
    what = $sformatf("STATUS write of 1, %s at offset %0d", kind.name(), offset);
    flag = flag_of(kind);
    write_register(ADDR_IRQ_ENABLE, IRQ_BOTH);
    clear_flags();
    write_against_event(kind, offset, ADDR_STATUS, flag, status, level);
    expect_status(status, status_of(0, offset == 0 ? flag : 32'h0), what);
    expect_irq(level, irq_of(offset == 0 ? flag : 32'h0, IRQ_BOTH), what);
    read_register(ADDR_STATUS, status);
    expect_status(status, status_of(0, offset >= 0 ? flag : 32'h0), {what, ", later"});
    expect_irq(irq, irq_of(offset >= 0 ? flag : 32'h0, IRQ_BOTH), {what, ", later"});
  endtask

  // CLIP never drives irq, and IRQ_ENABLE has no bit for it
  task automatic check_clip_irq();
    logic [31:0] data;
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0106);
    read_register(ADDR_IRQ_ENABLE, data);
    checks++;
    if (data !== IRQ_BOTH)
      fail($sformatf("IRQ_ENABLE reads %08h after a write of 00000106", data));
    set_flags(BIT_CLIP);
    expect_irq(irq, 1'b0, "CLIP alone set");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    event_kind_t kinds[$];

    kinds.push_back(EVENT_RESULT);
    kinds.push_back(EVENT_ABORT);
    if (CLIP_REVISION)
      kinds.push_back(EVENT_CLIP);

    // Reset, then the core link
    repeat (3) hclk_edge();
    hresetn <= 1'b1;
    hclk_edge();
    read_register(ADDR_STATUS, data);
    expect_status(data, status_of(0, 0, 1), "after reset");
    checks++;
    if (data[18:16] !== 3'(LANES))
      fail($sformatf("LANES reads %0d", data[18:16]));
    read_register(ADDR_ID, data);
    checks++;
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    core_up <= 1'b1;
    repeat (2) hclk_edge();
    read_register(ADDR_STATUS, data);
    expect_status(data, status_of(0, 0), "core link up");

    // Event latencies
    write_register(ADDR_CTRL, CTRL_START);
    measure_latency(EVENT_RESULT);
    write_register(ADDR_CTRL, CTRL_START);
    measure_latency(EVENT_ABORT);
    if (CLIP_REVISION)
      measure_latency(EVENT_CLIP);
    clear_flags();

    // START alone
    check_start_alone(ALL_FLAGS, IRQ_BOTH);
    check_start_alone(BIT_DONE, BIT_DONE);
    check_start_alone(BIT_ABORTED, BIT_ABORTED);
    check_start_alone(BIT_IGNORED | BIT_CLIP, IRQ_BOTH);
    check_ctrl_idle();
    check_start_core_down();
    if (CLIP_REVISION)
      check_clip_irq();

    // Events meeting a START or a clear
    foreach (kinds[index]) begin
      for (int offset = -MAX_OFFSET; offset <= MAX_OFFSET; offset++) begin
        check_start_against(kinds[index], offset);
        check_clear_against(kinds[index], offset);
      end
    end

    $display("%0t %s revision, %0d checks", $time, REVISION, checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
