`timescale 1ns/1ps

module csd_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CFG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BURSTS = 12'h010;
  localparam logic [11:0] ADDR_THR = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h43534401;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;

  localparam int DONE = 0;
  localparam int MF_FRAME_ERR = 1;
  localparam int CM_FRAME_ERR = 2;
  localparam int PAIR_ERR = 3;

  // FRAMES AND LIMITS
  localparam int MF_BEATS = 353;
  localparam int CM_BEATS = 129;
  localparam int RESULT_BEATS = 10;
  localparam int WRITE_LATENCY = 18;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_RESULTS = 1 << 14;
  localparam int MAX_BURSTS = 1 << 12;
  localparam int MAX_RUNS = 1 << 14;
  localparam int MAX_EVENTS = 1 << 10;

  localparam real HCLK_HALF = 5.0;
  localparam real SETTLE_NS = 300.0;     // an event at the ports reaches STATUS within this time
  localparam real READY_DROP_NS = 60.0;  // CLK_READY falls within this time of rst_n

  // LATENCY BOUNDS
  // From the interface document, for clk at 8.138 ns and hclk at 10 ns. THR figures count hclk
  // cycles with hreadyout low. Event figures count hclk edges after the clk edge that takes the beat.
  localparam real BOUNDS_PERIOD_NS = 8.138;
  localparam int THR_WRITE_MIN = 5;
  localparam int THR_WRITE_MAX = 6;
  localparam int THR_READ_MIN = 8;
  localparam int THR_READ_MAX = 8;
  localparam int THR_RETURN_MIN = 2;     // added with the address phase in the last data cycle of a THR access
  localparam int THR_RETURN_MAX = 3;
  localparam int THR_COPY_MORE = 13;
  localparam int COPY_FIRST = 2;         // the copy holds the port in T0 + 2 to T0 + 17
  localparam int COPY_CYCLES = 16;
  localparam int EVENT_MIN = 2;          // STATUS at edge EVENT_MIN + d to EVENT_MAX + d, irq one edge later
  localparam int EVENT_MAX = 3;
  localparam int EVENT_BUSY_MORE = 9;
  localparam real EVENT_BUSY_NS = 160.0; // an earlier event within this time may still hold the crossing
  localparam int CFG_EDGES_MIN = 4;      // clk edge after the end of a CFG write from which the engine can take it
  localparam int CFG_EDGES_MAX = 15;

  // CLOCKS AND PORTS
  real period_ns = 8.138;
  string test_name = "workload";
  string case_dir;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic mf_valid = 1'b0;
  logic mf_ready;
  logic [63:0] mf_data = '0;
  logic mf_last = 1'b0;
  logic cm_valid = 1'b0;
  logic cm_ready;
  logic [63:0] cm_data = '0;
  logic cm_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_last;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign hready = hreadyout;  // single slave on the bus

  csd dut (.*);

  // The bench waits on these events, not on falling clock edges. With this design, Verilator 5.046
  // never woke a process from a falling-edge wait on clk at some periods (8.14 ns among them).
  event clk_fell;
  event hclk_fell;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      -> clk_fell;
    end
  end

  int hclk_count = 0;          // rising hclk edges so far
  real hclk_rise_time = 0.0;

  // hclk starts off phase, and the two periods make the phase drift through every offset
  initial begin
    #1.7;
    forever begin
      #HCLK_HALF;
      hclk = 1'b1;
      hclk_count++;
      hclk_rise_time = $realtime;
      #HCLK_HALF;
      hclk = 1'b0;
      -> hclk_fell;
    end
  end

  // CASE FILES
  logic [31:0] params [0:11];
  logic [15:0] thr_file [0:511];
  logic [83:0] mf_file [0:MAX_BEATS-1];
  logic [83:0] cm_file [0:MAX_BEATS-1];
  logic [31:0] exp_mf [0:MAX_BEATS-1];
  logic [31:0] exp_cm [0:MAX_BEATS-1];
  logic [31:0] ready_file [0:MAX_RUNS-1];
  logic [47:0] resets_file [0:MAX_EVENTS-1];
  logic [99:0] exp_res [0:MAX_RESULTS-1];
  logic [71:0] bursts_file [0:MAX_BURSTS-1];
  logic [63:0] thr_updates [0:MAX_EVENTS-1];
  logic [47:0] cfg_updates [0:MAX_EVENTS-1];
  logic [47:0] hresets_file [0:MAX_EVENTS-1];

  int run_cycles;
  int lanes;
  int res_count;
  int ready_count;
  int reset_count;
  int burst_count;
  int thr_update_count;
  int cfg_update_count;
  int hreset_count;

  // CLK DOMAIN STATE
  int cycle = 0;
  int traffic_base = 0;
  bit traffic_request = 1'b0;
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b0;
  bit loose = 1'b0;            // register run, records checked by contents only
  bit rst_n_request = 1'b0;
  int reset_phase = -1;        // cycles since rst_n rose, -1 while low

  int stream_index [2] = '{0, 0};
  int hold_beat [2] = '{-1, -1};   // beats from this index wait, -1 for none
  int stream_count [2] = '{0, 0};
  longint stream_offer [2] = '{0, 0};

  int ready_pointer = 0;
  int ready_remaining = 0;
  bit res_ready_request = 1'b1;
  bit hold_last = 1'b0;
  bit last_waiting = 1'b0;
  bit res_pending = 1'b0;
  logic [63:0] pending_data;
  logic pending_last;

  int res_index = 0;
  int record_beat = 0;
  bit record_stalled = 1'b0;
  int records_done = 0;
  int burst_max = -1;
  int length_by_passes [0:16];
  logic [13:0] loose_headers [$];  // bit 13: only the header fields are checked, and the mask is kept
  logic [15:0] loose_mask;

  // loader and pairing as seen from the ports
  int frame_count [2] = '{0, 0};
  bit dropping [2] = '{1'b0, 1'b0};
  logic [63:0] frame_header [2];
  bit pending_frame [2] = '{1'b0, 1'b0};
  logic [7:0] pending_number [2];

  // EVENT LOG FOR STATUS AND BURSTS
  int event_kind [$];
  real event_time [$];
  bit event_weak [$];
  real clear_lo [4] = '{0.0, 0.0, 0.0, 0.0};
  real clear_hi [4] = '{0.0, 0.0, 0.0, 0.0};
  real count_lo = 0.0;
  real count_hi = 0.0;
  real rst_fall_time = 0.0;
  real rst_rise_time = 1.0e12;
  real hreset_release_time = 1.0e12;
  real hreset_assert_time = 0.0;
  logic [1:0] ctrl_mirror = 2'b00;
  logic [4:0] cfg_mirror = 5'd16;

  // A table word holds thr_model, or thr_other where a reset left the write uncertain.
  logic [15:0] thr_model [0:511];
  logic [15:0] thr_other [0:511];
  bit thr_uncertain [0:511];

  real ahb_end_time = 0.0;
  int status_polls = 0;
  int clk_resets = 0;
  int crossing_outcomes [2][2][3];  // domain, write, response

  // LATENCY STATE
  int reset_assertions = 0;
  real reset_activity_time = 0.0;
  logic [1:0] ctrl_hw = 2'b00;      // CTRL as last written or reset
  real ctrl_write_time = 0.0;
  real status_write_time = 0.0;
  real cfg_write_time = 0.0;
  int thr_last_end = -1000;         // hclk edge that ended the data phase of the last THR access
  bit thr_last_clean = 1'b0;
  int thr_count [2][3];             // read or write, alone, behind a THR access, meeting the copy
  int thr_low [2][3];
  int thr_high [2][3];
  int thr_exempt = 0;
  real copy_starts [$];
  real t0_start_time = 0.0;
  int swaps = 0;
  bit mf_ready_seen = 1'b0;
  bit cm_ready_seen = 1'b0;
  real event_te [$];
  int event_edge [$];               // hclk edges before the clk edge that took the beat
  bit irq_history [256];
  int irq_next = 0;
  int irq_count [4];
  int irq_low [4];
  int irq_high [4];
  int irq_skipped [5];              // reset, register write, disabled, crossing busy, irq already high

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  function automatic int hclk_edges_at(input real moment);
    return hclk_count + ((hclk_rise_time + 2.0 * HCLK_HALF <= moment) ? 1 : 0);
  endfunction

  function automatic int event_delay(input int kind);
    return kind == DONE ? 1 : kind == PAIR_ERR ? 3 : 2;
  endfunction

  // THR WAIT STATES
  task automatic check_thr_waits(input bit write, input logic [11:0] address, input int first_edge, input real first_time,
                                 input int waits, input int response, input bit clean_start);
    int gap;
    int low;
    int high;
    int group;
    bit copy;
    real end_time;
    string access;
    string note;
    if (!address[11] || address[1:0] != 2'b00) return;
    if (response != OKAY || !clean_start || !rst_n || !hresetn) begin
      thr_exempt++;
      thr_last_clean = 1'b0;
      thr_last_end = first_edge + waits + 1;
      return;
    end

    end_time = first_time + 2.0 * HCLK_HALF * (waits + 1);
    copy = 1'b0;
    foreach (copy_starts[i]) begin
      if (copy_starts[i] < end_time && copy_starts[i] + COPY_CYCLES * period_ns > first_time) copy = 1'b1;
    end
    gap = first_edge - thr_last_end;
    low = write ? THR_WRITE_MIN : THR_READ_MIN;
    high = write ? THR_WRITE_MAX : THR_READ_MAX;
    if (gap < THR_RETURN_MAX) high += THR_RETURN_MAX - gap;
    if (gap < THR_RETURN_MIN && thr_last_clean) low += THR_RETURN_MIN - gap;
    if (copy) high += THR_COPY_MORE;
    if (waits < low || waits > high) begin
      access = "read";
      if (write) access = "write";
      note = "";
      if (copy) note = ", meeting the copy";
      fail($sformatf("THR %s of word %0d waited %0d cycles, bounds %0d to %0d (%0d cycles after the last THR access%s)",
                     access, address[10:2], waits, low, high, gap, note));
    end

    group = copy ? 2 : gap < THR_RETURN_MAX ? 1 : 0;
    if (thr_count[write][group] == 0 || waits < thr_low[write][group]) thr_low[write][group] = waits;
    if (thr_count[write][group] == 0 || waits > thr_high[write][group]) thr_high[write][group] = waits;
    thr_count[write][group]++;
    thr_last_clean = 1'b1;
    thr_last_end = first_edge + waits + 1;
  endtask

  task automatic print_thr_waits();
    string line;
    string access [2] = '{"read", "write"};
    string group_name [3] = '{"alone", "behind a THR access", "meeting the copy"};
    line = "";
    for (int write = 1; write >= 0; write--) begin
      for (int group = 0; group < 3; group++) begin
        line = {line, $sformatf(" %s %s %0d", access[write], group_name[group], thr_count[write][group])};
        if (thr_count[write][group] > 0) line = {line, $sformatf(" (%0d to %0d)", thr_low[write][group], thr_high[write][group])};
        line = {line, ","};
      end
    end
    $display("THR wait states:%s %0d exempt (reset or ERROR)", line, thr_exempt);
  endtask

  // AHB-LITE MASTER
  // Called at a falling hclk edge. The address phase is driven at once, so a call right after
  // hresetn rises puts the access in the first cycle after release. Returns at the falling edge
  // of the last data-phase cycle.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input bit allow_wait,
                              output logic [31:0] rdata, output int response);
    int waits;
    int first_edge;
    real first_time;
    bit clean_start;
    int resets_before;
    waits = 0;
    rdata = '0;
    response = OKAY;
    if (!hresetn) begin
      response = ABORT;
      return;
    end
    if (!hreadyout) fail($sformatf("hreadyout low before the access to 0x%03h", address));
    resets_before = reset_assertions;
    clean_start = rst_n;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;

    @(hclk_fell);
    first_edge = hclk_count;
    first_time = hclk_rise_time;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    if (write) hwdata = wdata;
    forever begin
      if (!hresetn) begin
        response = ABORT;
        ahb_end_time = $realtime;
        if (size == 3'd2) check_thr_waits(write, address, first_edge, first_time, waits, response, 1'b0);
        return;
      end
      if (hreadyout && !hresp) begin
        rdata = hrdata;
        break;
      end
      if (hreadyout && hresp) fail($sformatf("one-cycle ERROR response at 0x%03h", address));
      if (hresp) begin
        @(hclk_fell);
        if (!hresetn) begin
          response = ABORT;
          ahb_end_time = $realtime;
          if (size == 3'd2) check_thr_waits(write, address, first_edge, first_time, waits, response, 1'b0);
          return;
        end
        if (!(hreadyout && hresp)) fail($sformatf("ERROR response at 0x%03h is not two cycles", address));
        response = ERROR;
        break;
      end
      if (!allow_wait) fail($sformatf("wait state on the register access at 0x%03h", address));
      waits++;
      if (waits > 200) fail($sformatf("hreadyout stuck low at 0x%03h", address));
      @(hclk_fell);
    end
    ahb_end_time = $realtime;

    if (size == 3'd2) check_thr_waits(write, address, first_edge, first_time, waits, response,
                                      clean_start && reset_assertions == resets_before);
    if (write && response == OKAY) begin
      if (address == ADDR_CTRL) begin
        ctrl_hw = wdata[1:0];
        ctrl_write_time = ahb_end_time + HCLK_HALF;
      end
      if (address == ADDR_STATUS) status_write_time = ahb_end_time + HCLK_HALF;
      if (address == ADDR_CFG) cfg_write_time = ahb_end_time + HCLK_HALF;
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_transfer(1'b1, address, 3'd2, data, address[11], unused, response);
    if (response != OKAY) fail($sformatf("write of 0x%08h to 0x%03h ended with response %0d", data, address, response));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_transfer(1'b0, address, 3'd2, '0, address[11], data, response);
    if (response != OKAY) fail($sformatf("read of 0x%03h ended with response %0d", address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== value) fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_transfer(write, address, size, data, 1'b1, unused, response);
    if (response != ERROR) fail($sformatf("%s of 0x%03h with hsize %0d gave no ERROR", write ? "write" : "read", address, size));
  endtask

  // STATUS MODEL
  // Called in the cycle that takes the beat, so the clk edge that takes it is half a period later.
  task automatic log_event(input int kind);
    real taken;
    taken = $realtime + period_ns / 2.0;
    event_kind.push_back(kind);
    event_time.push_back($realtime);
    event_weak.push_back(1'b0);
    event_te.push_back(taken);
    event_edge.push_back(hclk_edges_at(taken));
  endtask

  // An event shortly before rst_n may be lost with the clk side of its crossing.
  task automatic weaken_recent_events();
    foreach (event_time[i]) begin
      if (event_time[i] + SETTLE_NS > $realtime) event_weak[i] = 1'b1;
    end
  endtask

  task automatic check_status(input logic [31:0] value, input real sample_time);
    bit must;
    bit may;
    for (int kind = 0; kind < 4; kind++) begin
      must = 1'b0;
      may = 1'b0;
      foreach (event_kind[i]) begin
        if (event_kind[i] == kind) begin
          if (event_time[i] > clear_lo[kind] && event_time[i] <= sample_time + 10.0) may = 1'b1;
          if (!event_weak[i] && event_time[i] > clear_hi[kind] && event_time[i] + SETTLE_NS < sample_time) must = 1'b1;
        end
      end
      if (value[kind] && !may) fail($sformatf("STATUS bit %0d set with no event (0x%08h at %0.1f ns)", kind, value, sample_time));
      if (!value[kind] && must) fail($sformatf("STATUS bit %0d not set after its event (0x%08h at %0.1f ns)", kind, value, sample_time));
    end
    if (value[31:9] != 0 || value[7:4] != 0) fail($sformatf("STATUS reserved bits set: 0x%08h", value));
    if (rst_n && rst_rise_time + SETTLE_NS < sample_time && hreset_release_time + SETTLE_NS < sample_time && !value[8])
      fail($sformatf("CLK_READY low with the clk domain out of reset (%0.1f ns)", sample_time));
    if (!rst_n && rst_fall_time + READY_DROP_NS < sample_time && value[8])
      fail($sformatf("CLK_READY high with rst_n low (%0.1f ns)", sample_time));
  endtask

  task automatic check_bursts(input logic [31:0] value, input real sample_time);
    int low;
    int high;
    low = 0;
    high = 0;
    foreach (event_kind[i]) begin
      if (event_kind[i] == DONE) begin
        if (event_time[i] > count_lo && event_time[i] <= sample_time + 10.0) high++;
        if (!event_weak[i] && event_time[i] > count_hi && event_time[i] + SETTLE_NS < sample_time) low++;
      end
    end
    if (value[31:16] != 0 || int'(value) < low || int'(value) > high)
      fail($sformatf("BURSTS reads %0d, expected %0d to %0d", value, low, high));
  endtask

  function automatic logic expected_irq(input logic [31:0] status);
    return (status[0] & ctrl_mirror[0]) | ((|status[3:1]) & ctrl_mirror[1]);
  endfunction

  // Three equal reads bracket a stable STATUS, so irq in the middle one must follow it.
  task automatic read_status(output logic [31:0] value);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic irq_sample;
    read_ok(ADDR_STATUS, first);
    check_status(first, ahb_end_time - HCLK_HALF);
    read_ok(ADDR_STATUS, second);
    irq_sample = irq;
    check_status(second, ahb_end_time - HCLK_HALF);
    read_ok(ADDR_STATUS, third);
    check_status(third, ahb_end_time - HCLK_HALF);
    if (first == second && second == third && irq_sample !== expected_irq(second))
      fail($sformatf("irq is %0b with STATUS 0x%08h and CTRL %0b", irq_sample, second, ctrl_mirror));
    value = third;
  endtask

  task automatic read_bursts_count(output logic [31:0] value);
    read_ok(ADDR_BURSTS, value);
    check_bursts(value, ahb_end_time - HCLK_HALF);
  endtask

  task automatic clear_status(input logic [3:0] bits);
    real clear_time;
    write_ok(ADDR_STATUS, {28'd0, bits});
    clear_time = ahb_end_time + HCLK_HALF;
    for (int kind = 0; kind < 4; kind++) begin
      if (bits[kind]) begin
        clear_lo[kind] = clear_time - SETTLE_NS;
        clear_hi[kind] = clear_time + 10.0;
      end
    end
  endtask

  task automatic poll_status();
    logic [31:0] value;
    status_polls++;
    read_status(value);
    if (value[3:0] != 0) clear_status(value[3:0]);
    read_bursts_count(value);
  endtask

  // RESETS
  task automatic hreset_begin();
    bit was_high;
    was_high = hresetn;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hreset_assert_time = $realtime;
    hreset_release_time = 1.0e12;
    ctrl_mirror = 2'b00;
    cfg_mirror = 5'd16;
    ctrl_hw = 2'b00;
    reset_assertions++;
    reset_activity_time = $realtime;

    // irq must fall with the asynchronous assertion, not at the next hclk edge. At power-up
    // hresetn has no falling edge, so the flops clear only at the first hclk edge.
    if (was_high) begin
      fork
        begin
          #0.5;
          if (irq) fail("irq high with hresetn low");
        end
      join_none
    end
  endtask

  // Called at a falling hclk edge. The caller may start an access in the same cycle.
  task automatic hreset_end();
    hresetn = 1'b1;
    hreset_release_time = $realtime;
    reset_activity_time = $realtime;
    for (int kind = 0; kind < 4; kind++) begin
      clear_lo[kind] = hreset_assert_time - SETTLE_NS;
      clear_hi[kind] = hreset_release_time + SETTLE_NS;
    end
    count_lo = hreset_assert_time - SETTLE_NS;
    count_hi = hreset_release_time + SETTLE_NS;
  endtask

  task automatic hreset_pulse();
    hreset_begin();
    repeat (4) @(posedge hclk);
    @(hclk_fell);
    hreset_end();
  endtask

  task automatic clk_reset_asserted();
    rst_fall_time = $realtime;
    rst_rise_time = 1.0e12;
    clk_resets++;
    reset_assertions++;
    reset_activity_time = $realtime;
    weaken_recent_events();
    frame_count = '{0, 0};
    dropping = '{1'b0, 1'b0};
    pending_frame = '{1'b0, 1'b0};
    record_beat = 0;
    record_stalled = 1'b0;
    res_pending = 1'b0;
    last_waiting = 1'b0;
  endtask

  // rst_n held for 5 clk cycles, which also spans 4 hclk cycles
  task automatic clk_reset_pulse();
    rst_n_request = 1'b0;
    wait (!rst_n);
    repeat (5) @(posedge clk);
    rst_n_request = 1'b1;
    wait (rst_n);
  endtask

  task automatic wait_clk_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    @(hclk_fell);
    forever begin
      read_ok(ADDR_STATUS, value);
      if (value[8] && reset_phase >= 3) break;
      polls++;
      if (polls > 200) fail("CLK_READY did not rise after rst_n");
      @(hclk_fell);
    end
  endtask

  function automatic bit case_reset_active(input int t);
    for (int i = 0; i < reset_count; i++) begin
      if (t >= int'(resets_file[i][47:16]) && t < int'(resets_file[i][47:16]) + int'(resets_file[i][15:0])) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_reset();
    logic next;
    if (traffic_on && !loose) next = !case_reset_active(cycle - traffic_base);
    else next = rst_n_request;
    if (!next && rst_n) clk_reset_asserted();
    if (next && !rst_n) begin
      rst_rise_time = $realtime;
      reset_activity_time = $realtime;
    end
    rst_n = next;
  endtask

  // test_mode bypasses the two stages of the rst_n synchronizer
  function automatic int ready_delay();
    return test_mode ? 1 : 3;
  endfunction

  task automatic check_reset_outputs();
    if (!rst_n) begin
      reset_phase = -1;
      if (cycle > 2 && (mf_ready || cm_ready || res_valid)) fail($sformatf("ready or res_valid high with rst_n low (cycle %0d)", cycle - traffic_base));
    end else begin
      if (reset_phase < 1000) reset_phase++;
      if (reset_phase <= 2 && res_valid) fail($sformatf("res_valid high %0d cycles after rst_n rose", reset_phase));
      if (reset_phase < ready_delay() && (mf_ready || cm_ready))
        fail($sformatf("ready high %0d cycles after rst_n rose", reset_phase));
      if (reset_phase == ready_delay() && !(mf_ready && cm_ready))
        fail($sformatf("readies not high %0d cycles after rst_n rose (cycle %0d)", ready_delay(), cycle - traffic_base));
    end
  endtask

  // LOADER AND PAIRING
  task automatic good_frame(input int stream);
    logic [7:0] distance;
    pending_frame[stream] = 1'b1;
    pending_number[stream] = frame_header[stream][7:0];
    if (pending_frame[0] && pending_frame[1]) begin
      if (pending_number[0] == pending_number[1]) begin
        pending_frame = '{1'b0, 1'b0};
      end else begin
        distance = pending_number[1] - pending_number[0];
        if (distance >= 1 && distance <= 127) pending_frame[0] = 1'b0;
        else pending_frame[1] = 1'b0;
        log_event(PAIR_ERR);
      end
    end
  endtask

  task automatic loader_beat(input int stream, input logic last, input logic [63:0] data);
    int expected;
    expected = stream == 0 ? MF_BEATS : CM_BEATS;
    if (dropping[stream]) begin
      if (last) dropping[stream] = 1'b0;
      return;
    end
    frame_count[stream]++;
    if (frame_count[stream] == 1) frame_header[stream] = data;
    if (last) begin
      if (frame_count[stream] == expected) good_frame(stream);
      else log_event(stream == 0 ? MF_FRAME_ERR : CM_FRAME_ERR);
      frame_count[stream] = 0;
    end else if (frame_count[stream] == expected) begin
      log_event(stream == 0 ? MF_FRAME_ERR : CM_FRAME_ERR);
      dropping[stream] = 1'b1;
      frame_count[stream] = 0;
    end
  endtask

  // STREAMS
  function automatic logic [83:0] beat_word(input int stream, input int index);
    return stream == 0 ? mf_file[index] : cm_file[index];
  endfunction

  task automatic stream_step(input int stream, input int t);
    logic [83:0] word;
    logic [31:0] expected;
    bit offered;
    bit taken;
    string name;
    name = stream == 0 ? "mf" : "cm";
    offered = stream_index[stream] < stream_count[stream] && t >= stream_offer[stream] &&
              (hold_beat[stream] < 0 || stream_index[stream] < hold_beat[stream]);
    word = offered ? beat_word(stream, stream_index[stream]) : '0;
    if (stream == 0) begin
      mf_valid = offered;
      mf_data = word[63:0];
      mf_last = word[64];
      taken = offered && mf_ready;
    end else begin
      cm_valid = offered;
      cm_data = word[63:0];
      cm_last = word[64];
      taken = offered && cm_ready;
    end

    if (!loose && stream_index[stream] < stream_count[stream]) begin
      expected = stream == 0 ? exp_mf[stream_index[stream]] : exp_cm[stream_index[stream]];
      if (taken && expected != t)
        fail($sformatf("%s beat %0d taken in cycle %0d, expected in %0d", name, stream_index[stream], t, expected));
      if (!taken && expected == t)
        fail($sformatf("%s beat %0d not taken in cycle %0d", name, stream_index[stream], t));
    end

    if (taken) begin
      loader_beat(stream, word[64], word[63:0]);
      stream_index[stream]++;
      if (stream_index[stream] < stream_count[stream]) begin
        word = beat_word(stream, stream_index[stream]);
        stream_offer[stream] = t + 1 + word[83:68];
      end
    end
  endtask

  function automatic bit ready_level();
    while (ready_remaining == 0 && ready_pointer + 1 < ready_count) begin
      ready_pointer++;
      ready_remaining = ready_file[ready_pointer][27:0];
    end
    if (ready_remaining > 0) ready_remaining--;
    return ready_count == 0 ? 1'b1 : ready_file[ready_pointer][28];
  endfunction

  task automatic record_end(input int t);
    int t0;
    int t_last;
    int passes;
    int length;
    log_event(DONE);
    if (!loose) begin
      if (records_done >= burst_count) fail($sformatf("record %0d completed, bursts.hex lists %0d", records_done, burst_count));
      t0 = bursts_file[records_done][71:40];
      t_last = bursts_file[records_done][39:8];
      passes = bursts_file[records_done][7:0];
      if (t_last != t) fail($sformatf("burst %0d ended in cycle %0d, expected %0d", records_done, t, t_last));
      length = t - t0;
      if (length > burst_max) burst_max = length;
      if (!record_stalled && passes >= 1 && passes <= 16 && length > length_by_passes[passes])
        length_by_passes[passes] = length;
    end
    records_done++;
    record_beat = 0;
    record_stalled = 1'b0;
  endtask

  task automatic result_step(input int t);
    bit level;
    bit taken;
    logic [63:0] expected_data;
    logic [13:0] header;
    if (loose) level = res_ready_request && !(hold_last && res_valid && res_last);
    else level = ready_level();
    res_ready = level;

    if (res_pending && (!res_valid || res_data !== pending_data || res_last !== pending_last))
      fail($sformatf("result beat withdrawn or changed before its handshake (cycle %0d)", t));
    res_pending = res_valid && !level;
    if (res_pending) begin
      pending_data = res_data;
      pending_last = res_last;
      record_stalled = 1'b1;
    end
    last_waiting = res_valid && res_last && !level;

    taken = res_valid && level;
    if (taken) begin
      if (res_last != (record_beat == RESULT_BEATS - 1))
        fail($sformatf("res_last is %0b on beat %0d of a record (cycle %0d)", res_last, record_beat, t));
      if (!loose) begin
        if (res_index >= res_count) fail($sformatf("unexpected result beat in cycle %0d", t));
        if (int'(exp_res[res_index][99:68]) != t)
          fail($sformatf("result beat %0d in cycle %0d, expected in %0d", res_index, t, exp_res[res_index][99:68]));
        if (res_data !== exp_res[res_index][63:0] || res_last !== exp_res[res_index][64])
          fail($sformatf("result beat %0d (cycle %0d) is %0b/%016h, expected %0b/%016h", res_index, t,
                         res_last, res_data, exp_res[res_index][64], exp_res[res_index][63:0]));
        res_index++;
      end else begin
        if (records_done >= loose_headers.size()) fail("result record with no burst sent");
        header = loose_headers[records_done];
        expected_data = record_beat == 0 ? {32'd0, 3'd0, header[12:8], header[7:0], 16'd0} : 64'd0;
        if (header[13]) begin
          if (record_beat == 0) begin
            if (res_data[31:16] !== expected_data[31:16])
              fail($sformatf("record %0d starts with %016h, expected header %04h", records_done, res_data, expected_data[31:16]));
            loose_mask = res_data[15:0];
          end
        end else if (res_data !== expected_data) begin
          fail($sformatf("beat %0d of record %0d is %016h, expected %016h", record_beat, records_done, res_data, expected_data));
        end
      end
      record_beat++;
      if (res_last) record_end(t);
    end else if (!loose && res_index < res_count && int'(exp_res[res_index][99:68]) == t) begin
      fail($sformatf("result beat %0d missing in cycle %0d (res_valid %0b, res_ready %0b)", res_index, t, res_valid, level));
    end
  endtask

  task automatic traffic_step(input int t);
    if (!loose && t >= run_cycles) begin
      mf_valid = 1'b0;
      cm_valid = 1'b0;
      res_ready = 1'b0;
      traffic_on = 1'b0;
      traffic_done = 1'b1;
      return;
    end
    stream_step(0, t);
    stream_step(1, t);
    result_step(t);
  endtask

  // Every clk cycle: rst_n a quarter period after the rising edge, then outputs sampled and
  // inputs driven at mid-period. Outputs come from registers, so mid-period values are those
  // seen at the next rising edge.
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (traffic_request && !traffic_on && !traffic_done) begin
        traffic_on = 1'b1;
        traffic_base = cycle;
      end
      #(period_ns * 0.25);
      drive_reset();
      #(period_ns * 0.25);
      check_reset_outputs();
      watch_swap();
      if (traffic_on) traffic_step(cycle - traffic_base);
    end
  end

  // SWAP AND EVENT WATCH
  // Both readies rise together only in T0 + 1, apart from the release of rst_n.
  task automatic watch_swap();
    if (rst_n && reset_phase > ready_delay() && mf_ready && cm_ready && !mf_ready_seen && !cm_ready_seen) begin
      swaps++;
      t0_start_time = $realtime - 1.5 * period_ns;
      copy_starts.push_back(t0_start_time + COPY_FIRST * period_ns);
      if (copy_starts.size() > 8) void'(copy_starts.pop_front());
    end
    mf_ready_seen = mf_ready;
    cm_ready_seen = cm_ready;
  endtask

  // irq is checked for an event that meets nothing else: no reset, no CTRL or STATUS write, no other
  // event that could hold the crossing, and irq low when the beat is taken.
  task automatic check_event_irq(input int index);
    int kind;
    int delay;
    int rise;
    int reason;
    real taken;
    kind = event_kind[index];
    delay = event_delay(kind);
    taken = event_te[index];
    reason = -1;
    if (reset_activity_time > taken - SETTLE_NS || !rst_n || !hresetn) reason = 0;
    else if (ctrl_write_time > taken - 20.0 || status_write_time > taken - 20.0) reason = 1;
    else if (!(kind == DONE ? ctrl_hw[0] : ctrl_hw[1])) reason = 2;
    else begin
      foreach (event_te[i]) begin
        if (i != index && event_te[i] > taken - EVENT_BUSY_NS && event_te[i] <= taken + 3.0 * period_ns) reason = 3;
      end
      if (reason < 0 && irq_history[event_edge[index] % 256]) reason = 4;
    end
    if (reason >= 0) begin
      irq_skipped[reason]++;
      return;
    end

    rise = 0;
    for (int edge_number = 1; edge_number <= delay + EVENT_MAX + 1; edge_number++) begin
      if (rise == 0 && irq_history[(event_edge[index] + edge_number) % 256]) rise = edge_number;
    end
    if (rise == 0)
      fail($sformatf("irq not high %0d hclk edges after event %0d (STATUS bit %0d) taken at %0.3f ns", delay + EVENT_MAX + 1,
                     index, kind, taken));
    if (rise < delay + EVENT_MIN + 1)
      fail($sformatf("irq rose %0d hclk edges after event %0d (STATUS bit %0d) taken at %0.3f ns, bounds %0d to %0d", rise,
                     index, kind, taken, delay + EVENT_MIN + 1, delay + EVENT_MAX + 1));
    if (irq_count[kind] == 0 || rise < irq_low[kind]) irq_low[kind] = rise;
    if (irq_count[kind] == 0 || rise > irq_high[kind]) irq_high[kind] = rise;
    irq_count[kind]++;
  endtask

  initial begin
    forever begin
      @(hclk_fell);
      irq_history[hclk_count % 256] = irq;
      while (irq_next < event_kind.size() &&
             hclk_count >= event_edge[irq_next] + event_delay(event_kind[irq_next]) + EVENT_MAX + 1) begin
        check_event_irq(irq_next);
        irq_next++;
      end
    end
  end

  task automatic print_event_irq();
    string line;
    string bit_name [4] = '{"DONE", "MF_FRAME_ERR", "CM_FRAME_ERR", "PAIR_ERR"};
    line = "";
    for (int kind = 0; kind < 4; kind++) begin
      line = {line, $sformatf(" %s %0d", bit_name[kind], irq_count[kind])};
      if (irq_count[kind] > 0) line = {line, $sformatf(" (%0d to %0d)", irq_low[kind], irq_high[kind])};
      line = {line, ","};
    end
    $display("irq edges after the event:%s not observable: %0d reset, %0d register write, %0d disabled, %0d busy, %0d irq high",
             line, irq_skipped[0], irq_skipped[1], irq_skipped[2], irq_skipped[3], irq_skipped[4]);
  endtask

  // HRDATA BETWEEN READS
  // The bus is sampled 50 ps ahead of each rising hclk edge, when both the inputs driven at the falling
  // edge and the outputs of the last rising edge have settled.
  localparam int HELD_RESET = 0;
  localparam int HELD_IDLE = 1;
  localparam int HELD_WRITE = 2;
  localparam int HELD_READ_WAIT = 3;
  localparam int HELD_ERROR = 4;

  logic [31:0] hrdata_held = '0;
  string hrdata_source = "hresetn";
  bit read_phase = 1'b0;
  bit write_phase = 1'b0;
  int held_cycles [5] = '{0, 0, 0, 0, 0};
  int reads_completed = 0;

  task automatic check_hrdata();
    int kind;
    string kind_name [5] = '{"with hresetn low", "in an idle cycle", "in the data phase of a write", "in a read wait state",
                             "in an ERROR response"};
    if (!hresetn) begin
      hrdata_held = '0;
      hrdata_source = "hresetn";
      read_phase = 1'b0;
      write_phase = 1'b0;
      kind = HELD_RESET;
    end else if (read_phase && hready && !hresp) begin
      hrdata_held = hrdata;
      hrdata_source = $sformatf("the read that completed at %0.2f ns", $realtime);
      reads_completed++;
      kind = -1;
    end else begin
      kind = hresp ? HELD_ERROR : read_phase ? HELD_READ_WAIT : write_phase ? HELD_WRITE : HELD_IDLE;
    end

    if (kind >= 0) begin
      if (hrdata !== hrdata_held)
        fail($sformatf("hrdata is 0x%08h %s at %0.2f ns, expected 0x%08h from %s", hrdata, kind_name[kind],
                       $realtime, hrdata_held, hrdata_source));
      held_cycles[kind]++;
    end

    if (hresetn && hready) begin
      read_phase = hsel && htrans[1] && !hwrite;
      write_phase = hsel && htrans[1] && hwrite;
    end
  endtask

  initial begin
    forever begin
      @(hclk_fell);
      #(HCLK_HALF - 0.05);
      check_hrdata();
    end
  end

  task automatic print_hrdata();
    $display("hrdata held between reads: %0d idle, %0d write, %0d read wait, %0d ERROR and %0d hresetn cycles, %0d reads",
             held_cycles[HELD_IDLE], held_cycles[HELD_WRITE], held_cycles[HELD_READ_WAIT], held_cycles[HELD_ERROR],
             held_cycles[HELD_RESET], reads_completed);
  endtask

  // POWER-UP
  task automatic power_up(input logic [4:0] max_codes, input logic [1:0] ctrl);
    rst_n_request = 1'b0;
    hreset_begin();
    repeat (6) @(hclk_fell);
    hreset_end();
    cfg_mirror = max_codes;
    write_ok(ADDR_CFG, {27'd0, max_codes});
    expect_read(ADDR_CFG, {27'd0, max_codes}, "CFG written in the first cycle after hresetn");
    write_ok(ADDR_CTRL, {30'd0, ctrl});
    ctrl_mirror = ctrl;
    rst_n_request = 1'b1;
    wait_clk_ready();
  endtask

  task automatic program_thresholds(input logic [15:0] upper);
    for (int word = 0; word < 512; word++) begin
      write_ok(ADDR_THR + 12'(4 * word), {upper, thr_model[word]});
      thr_uncertain[word] = 1'b0;
    end
  endtask

  task automatic check_table(input string what);
    logic [31:0] data;
    for (int word = 0; word < 512; word++) begin
      read_ok(ADDR_THR + 12'(4 * word), data);
      if (data[31:16] != 0) fail($sformatf("THR word %0d reads 0x%08h, bits 31:16 not zero", word, data));
      if (thr_uncertain[word]) begin
        if (data[15:0] != thr_model[word] && data[15:0] != thr_other[word])
          fail($sformatf("%s: THR word %0d is 0x%04h, neither old 0x%04h nor written 0x%04h", what, word,
                         data[15:0], thr_model[word], thr_other[word]));
      end else if (data[15:0] != thr_model[word]) begin
        fail($sformatf("%s: THR word %0d is 0x%04h, expected 0x%04h", what, word, data[15:0], thr_model[word]));
      end
    end
  endtask

  // CASE RUNS
  task automatic load_case();
    int file;
    case_dir = {"tests/cases/", test_name};
    file = $fopen({case_dir, "/params.hex"}, "r");
    if (file == 0) fail({"no case folder ", case_dir});
    $fclose(file);
    $readmemh({case_dir, "/params.hex"}, params);
    run_cycles = params[0];
    lanes = params[2];
    stream_count[0] = params[3];
    stream_count[1] = params[4];
    res_count = params[5];
    ready_count = params[6];
    reset_count = params[7];
    burst_count = params[8];
    thr_update_count = params[9];
    cfg_update_count = params[10];
    hreset_count = params[11];
    if (stream_count[0] > MAX_BEATS || stream_count[1] > MAX_BEATS || res_count > MAX_RESULTS || burst_count > MAX_BURSTS ||
        ready_count > MAX_RUNS || reset_count > MAX_EVENTS || thr_update_count > MAX_EVENTS ||
        cfg_update_count > MAX_EVENTS || hreset_count > MAX_EVENTS)
      fail("case larger than the bench arrays");
    if (lanes != 1 && lanes != 2) fail($sformatf("lanes %0d in params.hex", lanes));
    $readmemh({case_dir, "/thr.hex"}, thr_file);
    $readmemh({case_dir, "/mf.hex"}, mf_file);
    $readmemh({case_dir, "/cm.hex"}, cm_file);
    $readmemh({case_dir, "/exp_mf.hex"}, exp_mf);
    $readmemh({case_dir, "/exp_cm.hex"}, exp_cm);
    $readmemh({case_dir, "/ready.hex"}, ready_file);
    $readmemh({case_dir, "/resets.hex"}, resets_file);
    $readmemh({case_dir, "/exp_res.hex"}, exp_res);
    $readmemh({case_dir, "/bursts.hex"}, bursts_file);
    $readmemh({case_dir, "/thr_updates.hex"}, thr_updates);
    $readmemh({case_dir, "/cfg_updates.hex"}, cfg_updates);
    $readmemh({case_dir, "/hresets.hex"}, hresets_file);
    ready_pointer = 0;
    ready_remaining = ready_count == 0 ? 0 : int'(ready_file[0][27:0]);
    if (stream_count[0] > 0) stream_offer[0] = mf_file[0][83:68];
    if (stream_count[1] > 0) stream_offer[1] = cm_file[0][83:68];
  endtask

  // hresetn pulse in clk cycles, widened to whole hclk cycles and at least four of them
  task automatic case_hreset(input int start, input int length);
    int edges;
    hreset_begin();
    edges = 0;
    while (edges < 4 || cycle - traffic_base < start + length) begin
      @(posedge hclk);
      edges++;
    end
    @(hclk_fell);
    hreset_end();
    write_ok(ADDR_CTRL, 32'h3);
    ctrl_mirror = 2'b11;
    expect_read(ADDR_CTRL, 32'h3, "CTRL written in the first cycle after hresetn");
  endtask

  task automatic case_bus();
    int thr_next;
    int cfg_next;
    int hreset_next;
    int idle;
    int t;
    int polls;
    logic [31:0] data;
    logic [31:0] unused;
    int response;
    thr_next = 0;
    cfg_next = 0;
    hreset_next = 0;
    idle = 0;
    polls = 0;
    while (!traffic_done) begin
      t = cycle - traffic_base;
      if (hreset_next < hreset_count && t >= int'(hresets_file[hreset_next][47:16])) begin
        case_hreset(hresets_file[hreset_next][47:16], hresets_file[hreset_next][15:0]);
        hreset_next++;
      end else if (thr_next < thr_update_count && t >= int'(thr_updates[thr_next][63:32])) begin
        ahb_transfer(1'b1, ADDR_THR + 12'(4 * thr_updates[thr_next][31:16]), 3'd2, {16'd0, thr_updates[thr_next][15:0]},
                     1'b1, unused, response);
        if (response != OKAY) fail($sformatf("THR update %0d at cycle %0d ended with response %0d", thr_next, t, response));
        thr_model[thr_updates[thr_next][24:16]] = thr_updates[thr_next][15:0];
        thr_next++;
      end else if (cfg_next < cfg_update_count && t >= int'(cfg_updates[cfg_next][47:16])) begin
        write_ok(ADDR_CFG, {27'd0, cfg_updates[cfg_next][4:0]});
        cfg_mirror = cfg_updates[cfg_next][4:0];
        cfg_next++;
      end else if (idle >= 24) begin
        // enables change every poll, so irq is checked against each of them
        ctrl_mirror = 2'(polls + 3);
        write_ok(ADDR_CTRL, {30'd0, ctrl_mirror});
        poll_status();
        if (polls % 8 == 0) begin
          expect_read(ADDR_CFG, {27'd0, cfg_mirror}, "CFG during traffic");
          expect_read(ADDR_CTRL, {30'd0, ctrl_mirror}, "CTRL during traffic");
        end
        polls++;
        idle = 0;
      end else begin
        @(hclk_fell);
        idle++;
      end
    end
    if (thr_next != thr_update_count || cfg_next != cfg_update_count || hreset_next != hreset_count)
      fail("register updates left over at the end of the run");
  endtask

  function automatic string activity();
    int counts [4];
    counts = '{0, 0, 0, 0};
    foreach (event_kind[i]) counts[event_kind[i]]++;
    return $sformatf("%0d records, %0d MF_FRAME_ERR, %0d CM_FRAME_ERR, %0d PAIR_ERR, %0d rst_n pulses, %0d status polls",
                     counts[DONE], counts[MF_FRAME_ERR], counts[CM_FRAME_ERR], counts[PAIR_ERR], clk_resets, status_polls);
  endfunction

  task automatic finish_case();
    int turnaround;
    int worst_turnaround;
    int candidates;
    bit paired;
    logic [31:0] value;

    // all expected traffic seen
    for (int stream = 0; stream < 2; stream++) begin
      if (stream_index[stream] < stream_count[stream]) begin
        value = stream == 0 ? exp_mf[stream_index[stream]] : exp_cm[stream_index[stream]];
        if (value != 32'hFFFFFFFF)
          fail($sformatf("%s beat %0d expected in cycle %0d never taken", stream == 0 ? "mf" : "cm", stream_index[stream], value));
      end
    end
    if (res_index != res_count) fail($sformatf("%0d of %0d result beats seen", res_index, res_count));
    if (records_done != burst_count) fail($sformatf("%0d of %0d bursts completed", records_done, burst_count));

    // status settles
    repeat (2 * int'(SETTLE_NS / 10.0)) @(hclk_fell);
    ctrl_mirror = 2'b11;
    write_ok(ADDR_CTRL, 32'h3);
    poll_status();
    expect_read(ADDR_CFG, {27'd0, cfg_mirror}, "CFG at the end of the run");
    check_table("table at the end of the run");

    // figures
    $display("Activity: %s", activity());
    print_thr_waits();
    print_event_irq();
    print_hrdata();
    $display("FIGURE burst_cycles %0d", burst_max);
    paired = 1'b0;
    worst_turnaround = 0;
    for (int passes = 1; passes < 16; passes++) begin
      if (length_by_passes[passes] >= 0 && length_by_passes[passes + 1] >= 0) begin
        candidates = 16 - passes;
        turnaround = length_by_passes[passes + 1] - length_by_passes[passes] - (44 / lanes * candidates - 1) - WRITE_LATENCY;
        if (!paired || turnaround > worst_turnaround) worst_turnaround = turnaround;
        paired = 1'b1;
      end
    end
    if (paired) $display("FIGURE turnaround_cycles %0d", worst_turnaround);
  endtask

  task automatic run_case();
    for (int word = 0; word < 512; word++) thr_model[word] = thr_file[word];
    power_up(params[1][4:0], 2'b11);
    program_thresholds(16'd0);
    @(clk_fell);
    if (!(mf_ready && cm_ready)) fail("readies low before traffic");
    traffic_request = 1'b1;
    wait (traffic_on);
    @(hclk_fell);
    case_bus();
    finish_case();
  endtask

  // REGISTER RUN
  logic [7:0] next_number = 8'd0;

  task automatic send_zero_burst();
    int mf_base;
    int cm_base;
    logic [4:0] sector;
    next_number = next_number + 8'd1;
    sector = 5'(next_number * 7);
    mf_base = stream_count[0];
    cm_base = stream_count[1];
    mf_file[mf_base] = {16'd0, 4'd0, 51'd0, sector, next_number};
    for (int beat = 1; beat < MF_BEATS; beat++) mf_file[mf_base + beat] = {16'd0, 3'd0, beat == MF_BEATS - 1, 64'd0};
    cm_file[cm_base] = {16'd0, 4'd0, 56'd0, next_number};
    for (int beat = 1; beat < CM_BEATS; beat++) cm_file[cm_base + beat] = {16'd0, 3'd0, beat == CM_BEATS - 1, 64'd0};
    loose_headers.push_back({1'b0, sector, next_number});
    stream_count[0] = mf_base + MF_BEATS;
    stream_count[1] = cm_base + CM_BEATS;
  endtask

  task automatic burst_and_wait();
    int target;
    target = records_done + 1;
    send_zero_burst();
    wait (records_done == target);
    @(hclk_fell);
  endtask

  task automatic settle();
    repeat (int'(SETTLE_NS / 10.0) + 2) @(hclk_fell);
  endtask

  // One crossing trial: a reset of one domain asserted at a given delay after the address phase of a
  // THR write or read, held for the minimum length.
  task automatic crossing_trial(input bit clk_domain, input bit write, input int word, input real delay,
                                output bit reset_after_end);
    logic [31:0] rdata;
    logic [15:0] written;
    int response;
    real end_time;
    real assert_time;
    written = thr_model[word] ^ 16'h5A5A ^ 16'(word * 16'h0101);
    end_time = 0.0;
    assert_time = 0.0;
    fork
      begin
        ahb_transfer(write, ADDR_THR + 12'(4 * word), 3'd2, {16'hFFFF, written}, 1'b1, rdata, response);
        end_time = $realtime;
      end
      begin
        #(delay);
        if (clk_domain) begin
          clk_reset_pulse();
          assert_time = rst_fall_time;
        end else begin
          hreset_begin();
          assert_time = $realtime;
          repeat (4) @(posedge hclk);
          @(hclk_fell);
          hreset_end();
        end
      end
    join
    reset_after_end = response != ABORT && end_time < assert_time;
    crossing_outcomes[clk_domain][write][response]++;
    @(hclk_fell);
    wait_clk_ready();

    if (!clk_domain) begin
      expect_read(ADDR_CTRL, 32'h0, "CTRL after hresetn");
      expect_read(ADDR_CFG, 32'h10, "CFG after hresetn");
      write_ok(ADDR_CFG, 32'h5);
      cfg_mirror = 5'd5;
    end else begin
      expect_read(ADDR_CTRL, {30'd0, ctrl_mirror}, "CTRL after rst_n");
      expect_read(ADDR_CFG, {27'd0, cfg_mirror}, "CFG after rst_n");
    end

    if (write) begin
      if (response == OKAY) begin
        thr_model[word] = written;
      end else begin
        thr_other[word] = written;
        thr_uncertain[word] = 1'b1;
      end
    end else if (response == OKAY && rdata !== {16'd0, thr_model[word]}) begin
      fail($sformatf("THR read of word %0d with %s reset at +%0.1f ns returned 0x%08h, expected 0x%04h",
                     word, clk_domain ? "rst_n" : "hresetn", delay, rdata, thr_model[word]));
    end
  endtask

  // LATENCY SWEEPS
  localparam logic [4:0] CFG_SECTOR = 5'd29;  // thresholds of 0, so a burst with signal on code 0 accepts it
  localparam int COPY_WORDS = 480;            // written and read while a copy runs

  int poll_set_edge [4];
  int poll_irq_edge;
  int sweep_count [5];                        // the four STATUS bits, then CM_FRAME_ERR behind MF_FRAME_ERR
  int sweep_low [5];
  int sweep_high [5];
  int cfg_new_low [3];                        // per trial family: fewest clk edges that took the new value
  int cfg_old_high [3];                       // and most that kept the old one
  int cfg_new_count [3];
  int cfg_old_count [3];

  task automatic add_mf_frame(input logic [7:0] number, input logic [4:0] sector, input bit signal);
    int base;
    base = stream_count[0];
    mf_file[base] = {16'd0, 4'd0, 51'd0, sector, number};
    for (int beat = 1; beat < MF_BEATS; beat++)
      mf_file[base + beat] = {16'd0, 3'd0, beat == MF_BEATS - 1, (signal && beat <= 22) ? 64'h00000FA0_00000FA0 : 64'd0};
    stream_count[0] = base + MF_BEATS;
  endtask

  // Signal adds a diagonal of 16384 to R.
  task automatic add_cm_frame(input logic [7:0] number, input bit signal);
    int base;
    int row;
    logic [63:0] word;
    base = stream_count[1];
    cm_file[base] = {16'd0, 4'd0, 56'd0, number};
    for (int beat = 1; beat < CM_BEATS; beat++) begin
      row = (beat - 1) / 8;
      word = 64'd0;
      if (signal && row / 2 == (beat - 1) % 8) word = row % 2 == 0 ? 64'h00004000 : 64'h00004000_00000000;
      cm_file[base + beat] = {16'd0, 3'd0, beat == CM_BEATS - 1, word};
    end
    stream_count[1] = base + CM_BEATS;
  endtask

  task automatic add_short_frame(input int stream);
    int base;
    base = stream_count[stream];
    for (int beat = 0; beat < 12; beat++) begin
      if (stream == 0) mf_file[base + beat] = {16'd0, 3'd0, beat == 11, 64'(beat)};
      else cm_file[base + beat] = {16'd0, 3'd0, beat == 11, 64'(beat)};
    end
    stream_count[stream] = base + 12;
    hold_beat[stream] = base + 11;
  endtask

  // A read whose address phase is sampled at edge k shows what STATUS held after edge k - 1.
  task automatic poll_every_cycle(input int cycles);
    logic [31:0] value;
    for (int kind = 0; kind < 4; kind++) poll_set_edge[kind] = -1;
    poll_irq_edge = -1;
    for (int read = 0; read < cycles; read++) begin
      read_ok(ADDR_STATUS, value);
      for (int kind = 0; kind < 4; kind++) begin
        if (value[kind] && poll_set_edge[kind] < 0) poll_set_edge[kind] = hclk_count - 1;
      end
      if (irq && poll_irq_edge < 0) poll_irq_edge = hclk_count;
    end
  endtask

  task automatic measure_event(input int kind, input int first_index, input bit busy, inout string sweep);
    int index;
    int edges;
    int low;
    int high;
    int group;
    string note;
    index = -1;
    for (int i = first_index; i < event_kind.size(); i++) begin
      if (index < 0 && event_kind[i] == kind) index = i;
    end
    if (index < 0) fail($sformatf("event sweep: no event of STATUS bit %0d logged", kind));
    if (poll_set_edge[kind] < 0) fail($sformatf("event sweep: STATUS bit %0d not set while polling", kind));
    edges = poll_set_edge[kind] - event_edge[index];
    low = event_delay(kind) + EVENT_MIN;
    high = event_delay(kind) + EVENT_MAX + (busy ? EVENT_BUSY_MORE : 0);
    note = "";
    if (busy) note = " behind another event";
    if (edges < low || edges > high)
      fail($sformatf("STATUS bit %0d set %0d hclk edges after the beat was taken at %0.3f ns, bounds %0d to %0d%s", kind, edges,
                     event_te[index], low, high, note));
    if (!busy && poll_irq_edge - event_edge[index] != edges + 1)
      fail($sformatf("irq rose %0d hclk edges after the beat taken at %0.3f ns, STATUS bit %0d after %0d", poll_irq_edge - event_edge[index],
                     event_te[index], kind, edges));
    group = busy ? 4 : kind;
    if (sweep_count[group] == 0 || edges < sweep_low[group]) sweep_low[group] = edges;
    if (sweep_count[group] == 0 || edges > sweep_high[group]) sweep_high[group] = edges;
    sweep_count[group]++;
    sweep = {sweep, $sformatf(" %0d", edges)};
  endtask

  task automatic event_sweeps();
    int first;
    int target;
    logic [7:0] number;
    string sweep;

    // DONE, the last result beat held and released at a step of 1.3 ns
    ctrl_mirror = 2'b11;
    write_ok(ADDR_CTRL, 32'h3);
    sweep = "";
    for (int trial = 0; trial < 20; trial++) begin
      settle();
      clear_status(4'b1111);
      settle();
      hold_last = 1'b1;
      send_zero_burst();
      wait (last_waiting);
      @(hclk_fell);
      first = event_kind.size();
      fork
        poll_every_cycle(30);
        begin
          repeat (trial % 5) @(posedge clk);
          #(1.3 * trial);
          hold_last = 1'b0;
        end
      join
      measure_event(DONE, first, 1'b0, sweep);
    end
    $display("Event sweep, DONE (hclk edges to STATUS):%s", sweep);

    // framing errors on the last beat of a short frame
    for (int stream = 0; stream < 2; stream++) begin
      sweep = "";
      for (int trial = 0; trial < 12; trial++) begin
        settle();
        clear_status(4'b1111);
        settle();
        add_short_frame(stream);
        wait (stream_index[stream] == hold_beat[stream]);
        @(hclk_fell);
        first = event_kind.size();
        fork
          poll_every_cycle(30);
          begin
            repeat (trial % 5) @(posedge clk);
            #(1.7 * trial);
            hold_beat[stream] = -1;
          end
        join
        measure_event(stream == 0 ? MF_FRAME_ERR : CM_FRAME_ERR, first, 1'b0, sweep);
      end
      $display("Event sweep, %s (hclk edges to STATUS):%s", stream == 0 ? "MF" : "CM", sweep);
    end

    // CM_FRAME_ERR 0 to 11 clk cycles behind MF_FRAME_ERR, so that it can find the crossing busy
    sweep = "";
    for (int trial = 0; trial < 12; trial++) begin
      settle();
      clear_status(4'b1111);
      settle();
      add_short_frame(0);
      add_short_frame(1);
      wait (stream_index[0] == hold_beat[0] && stream_index[1] == hold_beat[1]);
      @(hclk_fell);
      first = event_kind.size();
      fork
        poll_every_cycle(40);
        begin
          #(0.9 * trial);
          hold_beat[0] = -1;
          repeat (trial) @(posedge clk);
          hold_beat[1] = -1;
        end
      join
      measure_event(MF_FRAME_ERR, first, 1'b0, sweep);
      measure_event(CM_FRAME_ERR, first, 1'b1, sweep);
    end
    $display("Event sweep, MF_FRAME_ERR and CM_FRAME_ERR behind it (hclk edges to STATUS):%s", sweep);

    // PAIR_ERR: the mf frame is one burst older and is dropped, and the cm frame then pairs with the next mf frame
    sweep = "";
    for (int trial = 0; trial < 10; trial++) begin
      settle();
      clear_status(4'b1111);
      settle();
      number = next_number + 8'd1;
      add_cm_frame(number + 8'd1, 1'b0);
      add_mf_frame(number, 5'(trial), 1'b0);
      hold_beat[0] = stream_count[0] - 1;
      next_number = number + 8'd1;
      wait (stream_index[0] == hold_beat[0] && stream_index[1] == stream_count[1]);
      @(hclk_fell);
      first = event_kind.size();
      fork
        poll_every_cycle(30);
        begin
          repeat (trial % 5) @(posedge clk);
          #(2.3 * trial);
          hold_beat[0] = -1;
        end
      join
      measure_event(PAIR_ERR, first, 1'b0, sweep);
      target = records_done + 1;
      add_mf_frame(next_number, 5'(trial), 1'b0);
      loose_headers.push_back({1'b0, 5'(trial), next_number});
      wait (records_done == target);
      @(hclk_fell);
    end
    $display("Event sweep, PAIR_ERR (hclk edges to STATUS):%s", sweep);
    settle();
    clear_status(4'b1111);
    settle();
  endtask

  // One CFG write of 0 over an old value of 16, against a T0 a given time after the write starts. Family 0 writes
  // in the first cycle after hresetn, family 1 in the second, family 2 at a free-running phase of the mirror.
  task automatic cfg_trial(input int family, input int shift, input real lead, inout string sweep);
    int target;
    int swaps_before;
    real written;
    int edges;
    bit took_new;
    next_number = next_number + 8'd1;
    add_mf_frame(next_number, CFG_SECTOR, 1'b1);
    add_cm_frame(next_number, 1'b1);
    loose_headers.push_back({1'b1, CFG_SECTOR, next_number});
    hold_beat[0] = stream_count[0] - 1;
    target = records_done + 1;
    wait (stream_index[0] == hold_beat[0] && stream_index[1] == stream_count[1]);
    repeat (shift) @(posedge clk);
    @(hclk_fell);
    if (family < 2) begin
      hreset_pulse();
      if (family == 1) @(hclk_fell);
    end else begin
      write_ok(ADDR_CFG, 32'h10);
      repeat (30) @(hclk_fell);
    end
    swaps_before = swaps;
    fork
      write_ok(ADDR_CFG, 32'h0);
      begin
        #(lead);
        hold_beat[0] = -1;
      end
    join
    written = cfg_write_time;
    cfg_mirror = 5'd0;
    wait (records_done == target);
    @(hclk_fell);
    if (swaps != swaps_before + 1) fail($sformatf("CFG trial: %0d swaps seen, expected one", swaps - swaps_before));

    // T0 starts at a clk edge and no clk edge meets an hclk edge, so this counts the clk edges after the write.
    edges = int'($ceil((t0_start_time - written) / period_ns));
    took_new = loose_mask == 16'd0;
    if (edges >= CFG_EDGES_MAX && !took_new)
      fail($sformatf("CFG write not taken by a T0 at clk edge %0d after it (%0.3f ns), bound %0d", edges, t0_start_time - written,
                     CFG_EDGES_MAX));
    if (edges < CFG_EDGES_MIN && took_new)
      fail($sformatf("CFG write taken by a T0 at clk edge %0d after it (%0.3f ns), bound %0d", edges, t0_start_time - written,
                     CFG_EDGES_MIN));
    if (took_new) begin
      if (cfg_new_count[family] == 0 || edges < cfg_new_low[family]) cfg_new_low[family] = edges;
      cfg_new_count[family]++;
    end else begin
      if (cfg_old_count[family] == 0 || edges > cfg_old_high[family]) cfg_old_high[family] = edges;
      cfg_old_count[family]++;
    end
    sweep = {sweep, $sformatf(" %0d:%0b", edges, took_new)};
  endtask

  task automatic cfg_sweeps();
    string sweep;
    for (int word = 16 * CFG_SECTOR; word < 16 * CFG_SECTOR + 16; word++) begin
      thr_model[word] = 16'd0;
      write_ok(ADDR_THR + 12'(4 * word), 32'h0);
    end
    for (int family = 0; family < 3; family++) begin
      sweep = "";
      for (int trial = 0; trial < (family == 0 ? 20 : family == 1 ? 40 : 12); trial++)
        cfg_trial(family, trial % 10, family == 0 ? 16.0 + 1.2 * trial : family == 1 ? 106.0 + 0.45 * trial : 10.0 + 11.0 * trial, sweep);
      $display("CFG sweep, family %0d (clk edges from the write to T0 : new value taken):%s", family, sweep);
    end
    write_ok(ADDR_CTRL, 32'h1);
    ctrl_mirror = 2'b01;
    write_ok(ADDR_CFG, 32'h5);
    cfg_mirror = 5'd5;
  endtask

  // THR accesses back to back while a burst starts, so that some meet its threshold copy
  task automatic copy_sweep();
    int target;
    int word;
    for (int trial = 0; trial < 80; trial++) begin
      send_zero_burst();
      hold_beat[0] = stream_count[0] - 1;
      target = records_done + 1;
      wait (stream_index[0] == hold_beat[0] && stream_index[1] == stream_count[1]);
      @(hclk_fell);
      fork
        begin
          #(60.0 + 2.5 * trial);
          hold_beat[0] = -1;
        end
        for (int access = 0; access < 12; access++) begin
          word = COPY_WORDS + (access + trial) % 16;
          if ((access + trial) % 2 == 0) begin
            thr_model[word] = thr_model[word] ^ 16'(16'h1111 * (trial + 1));
            write_ok(ADDR_THR + 12'(4 * word), {16'd0, thr_model[word]});
          end else begin
            expect_read(ADDR_THR + 12'(4 * word), {16'd0, thr_model[word]}, "THR read near a copy");
          end
        end
      join
      wait (records_done == target);
      @(hclk_fell);
    end
  endtask

  task automatic print_sweeps();
    $display("Event sweeps (hclk edges to STATUS): DONE %0d to %0d, MF_FRAME_ERR %0d to %0d, CM_FRAME_ERR %0d to %0d, PAIR_ERR %0d to %0d, behind another event %0d to %0d",
             sweep_low[0], sweep_high[0], sweep_low[1], sweep_high[1], sweep_low[2], sweep_high[2], sweep_low[3], sweep_high[3],
             sweep_low[4], sweep_high[4]);
    for (int family = 0; family < 3; family++)
      $display("CFG family %0d: new value taken %0d times, from clk edge %0d; old value kept %0d times, up to clk edge %0d", family,
               cfg_new_count[family], cfg_new_low[family], cfg_old_count[family], cfg_old_high[family]);
  endtask

  task automatic run_register_tests();
    logic [31:0] value;
    logic [31:0] bursts_before;
    bit reset_after_end;
    int word;
    int late;
    real clear_time;
    real done_time;
    string sweep;

    foreach (crossing_outcomes[domain, write, response]) crossing_outcomes[domain][write][response] = 0;
    for (int index = 0; index < 512; index++) thr_model[index] = 16'(index * 40503 + 12345);
    power_up(5'd5, 2'b00);
    program_thresholds(16'hA5C3);
    loose = 1'b1;
    traffic_request = 1'b1;
    wait (traffic_on);
    @(hclk_fell);

    // RESET VALUES
    // hresetn alone, with a read in the first cycle after release
    hreset_begin();
    repeat (4) @(posedge hclk);
    @(hclk_fell);
    hreset_end();
    expect_read(ADDR_ID, ID_VALUE, "ID read in the first cycle after hresetn");
    expect_read(ADDR_CTRL, 32'h0, "CTRL reset value");
    expect_read(ADDR_CFG, 32'h10, "CFG reset value");
    expect_read(ADDR_BURSTS, 32'h0, "BURSTS reset value");
    settle();
    expect_read(ADDR_STATUS, 32'h100, "STATUS after hresetn");

    // CTRL AND CFG
    for (int pattern = 0; pattern < 8; pattern++) begin
      value = {pattern[0] ? 16'hFFFF : 16'h0, 13'h1555, 3'(pattern)};
      write_ok(ADDR_CTRL, value);
      expect_read(ADDR_CTRL, {30'd0, value[1:0]}, "CTRL read-back");
    end
    for (int pattern = 0; pattern < 32; pattern++) begin
      value = {pattern[0] ? 24'hFFFFFF : 24'h0, 3'b101, 5'(pattern)};
      write_ok(ADDR_CFG, value);
      expect_read(ADDR_CFG, {27'd0, value[4:0]}, "CFG read-back");
    end
    write_ok(ADDR_CTRL, 32'h0);
    ctrl_mirror = 2'b00;
    write_ok(ADDR_CFG, 32'h5);
    cfg_mirror = 5'd5;

    // READ-ONLY AND UNLISTED ADDRESSES
    write_ok(ADDR_ID, 32'hFFFFFFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    write_ok(ADDR_BURSTS, 32'hFFFFFFFF);
    expect_read(ADDR_BURSTS, 32'h0, "BURSTS after a write");
    write_ok(ADDR_STATUS, 32'hFFFFFFFF);
    expect_read(ADDR_STATUS, 32'h100, "STATUS after writing ones");
    for (int address = 12'h014; address < 12'h800; address += 12'h0EC) begin
      write_ok(12'(address), 32'hFFFFFFFF);
      expect_read(12'(address), 32'h0, "unlisted address");
    end
    expect_read(12'h7FC, 32'h0, "unlisted address 0x7FC");
    expect_read(ADDR_CTRL, 32'h0, "CTRL after unlisted writes");
    expect_read(ADDR_CFG, 32'h5, "CFG after unlisted writes");

    // ERROR RESPONSES
    for (int base = 0; base < 7; base++) begin
      logic [11:0] address;
      case (base)
        0: address = ADDR_ID;
        1: address = ADDR_CTRL;
        2: address = ADDR_CFG;
        3: address = ADDR_STATUS;
        4: address = ADDR_BURSTS;
        5: address = 12'h020;
        default: address = ADDR_THR + 12'd28;
      endcase
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          expect_error(1'b1, address, 3'(size), 32'hFFFFFFFF);
          expect_error(1'b0, address, 3'(size), 32'h0);
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b1, address + 12'(offset), 3'd2, 32'hFFFFFFFF);
        expect_error(1'b0, address + 12'(offset), 3'd2, 32'h0);
      end
    end
    expect_read(ADDR_CTRL, 32'h0, "CTRL after ERROR writes");
    expect_read(ADDR_CFG, 32'h5, "CFG after ERROR writes");
    expect_read(ADDR_THR + 12'd28, {16'd0, thr_model[7]}, "THR word 7 after ERROR writes");

    // THRESHOLD TABLE
    check_table("table after programming");

    // THR WHILE THE clk DOMAIN IS IN RESET
    rst_n_request = 1'b0;
    wait (!rst_n);
    repeat (10) @(hclk_fell);
    read_status(value);
    if (value[8]) fail("CLK_READY high during rst_n");
    expect_error(1'b1, ADDR_THR + 12'd40, 3'd2, 32'h0000BEEF);
    expect_error(1'b0, ADDR_THR + 12'd40, 3'd2, 32'h0);
    expect_read(ADDR_CFG, 32'h5, "CFG during rst_n");
    rst_n_request = 1'b1;
    wait_clk_ready();
    expect_read(ADDR_THR + 12'd40, {16'd0, thr_model[10]}, "THR word 10 after an ERROR write during rst_n");

    // RESETS DURING THR CROSSINGS
    // Each domain alone, asserted every 4.1 ns from the address phase. The sweep goes on for 24 steps
    // after the transfer has ended, so that it also covers the return half of the handshake.
    word = 32;
    for (int domain = 0; domain < 2; domain++) begin
      for (int write = 1; write >= 0; write--) begin
        late = 0;
        for (int step = 0; step < 100 && late < 24; step++) begin
          crossing_trial(domain == 0, write[0], word, 4.1 * step, reset_after_end);
          late = reset_after_end ? late + 1 : 0;
          word++;
          if (word >= 512) fail("crossing trials ran out of THR words");
        end
      end
    end
    check_table("table after resets during crossings");

    // EVENT COUNTS AND ONE-DOMAIN RESETS
    // rst_n after an odd and an even count, then hresetn after an odd and an even count
    ctrl_mirror = 2'b01;
    write_ok(ADDR_CTRL, 32'h1);
    for (int round = 0; round < 4; round++) begin
      read_bursts_count(bursts_before);
      burst_and_wait();
      if (round == 3) burst_and_wait();
      settle();
      read_status(value);
      if (!value[0] || !irq) fail($sformatf("DONE or irq low after a burst (round %0d)", round));
      read_bursts_count(value);
      if (value != bursts_before + (round == 3 ? 2 : 1)) fail($sformatf("BURSTS %0d after round %0d, %0d before", value, round, bursts_before));
      write_ok(ADDR_STATUS, 32'h0);
      read_status(value);
      if (!value[0]) fail("write of zero cleared DONE");
      clear_status(4'b0001);
      settle();
      read_status(value);
      if (value[0] || irq) fail($sformatf("DONE or irq still high after the clear (round %0d)", round));

      if (round < 2) begin
        clk_reset_pulse();
        @(hclk_fell);
        wait_clk_ready();
      end else begin
        @(hclk_fell);
        hreset_pulse();
        write_ok(ADDR_CTRL, 32'h1);
        ctrl_mirror = 2'b01;
        write_ok(ADDR_CFG, 32'h5);
        cfg_mirror = 5'd5;
      end
      repeat (100) @(clk_fell);
      settle();
      @(hclk_fell);
      read_status(value);
      if (value[3:0] != 0 || irq) fail($sformatf("event after a %s reset (round %0d): STATUS 0x%08h irq %0b",
                                               round < 2 ? "rst_n" : "hresetn", round, value, irq));
      read_bursts_count(value);
      if (value != (round < 2 ? bursts_before + 1 : 0)) fail($sformatf("BURSTS %0d after the reset of round %0d", value, round));
    end

    // IRQ AGAINST THE ENABLES
    // DONE first, then a short mf frame for MF_FRAME_ERR
    burst_and_wait();
    settle();
    for (int enables = 0; enables < 4; enables++) begin
      ctrl_mirror = 2'(enables);
      write_ok(ADDR_CTRL, {30'd0, ctrl_mirror});
      read_status(value);
      if (irq !== ctrl_mirror[0]) fail($sformatf("irq %0b with DONE set and CTRL %0b", irq, ctrl_mirror));
    end
    clear_status(4'b0001);
    for (int beat = 0; beat < 12; beat++) mf_file[stream_count[0] + beat] = {16'd3, 3'd0, beat == 11, 64'(beat)};
    stream_count[0] += 12;
    wait (stream_index[0] == stream_count[0]);
    @(hclk_fell);
    settle();
    for (int enables = 0; enables < 4; enables++) begin
      ctrl_mirror = 2'(enables);
      write_ok(ADDR_CTRL, {30'd0, ctrl_mirror});
      read_status(value);
      if (value[3:0] != 4'b0010) fail($sformatf("STATUS 0x%08h after a short mf frame", value));
      if (irq !== ctrl_mirror[1]) fail($sformatf("irq %0b with MF_FRAME_ERR set and CTRL %0b", irq, ctrl_mirror));
    end

    // hresetn while irq is high
    hreset_pulse();
    write_ok(ADDR_CTRL, 32'h3);
    ctrl_mirror = 2'b11;
    write_ok(ADDR_CFG, 32'h5);
    cfg_mirror = 5'd5;
    settle();
    read_status(value);
    if (value[3:0] != 0 || irq) fail($sformatf("STATUS 0x%08h and irq %0b after hresetn", value, irq));
    clear_status(4'b0010);
    settle();
    read_status(value);
    if (irq) fail("irq high after clearing MF_FRAME_ERR");

    // STATUS CLEAR AGAINST A DONE EVENT
    // Each trial starts with DONE set and holds the last beat of a record. The clear is written 81 ns
    // in, and the beat is released 9 ns later each trial. An event close to the clear may go either
    // way, one well after it must leave DONE set.
    burst_and_wait();
    sweep = "";
    for (int trial = 0; trial < 18; trial++) begin
      hold_last = 1'b1;
      send_zero_burst();
      wait (last_waiting);
      @(hclk_fell);
      fork
        begin
          #81.0;
          clear_status(4'b0001);
          clear_time = ahb_end_time + HCLK_HALF;
        end
        begin
          #(9.0 * trial);
          hold_last = 1'b0;
          wait (!last_waiting);
          done_time = $realtime + period_ns / 2.0;
        end
      join
      @(hclk_fell);
      settle();
      read_status(value);
      sweep = {sweep, $sformatf(" %0.0f:%0b", done_time - clear_time, value[0])};
      if (!value[0]) burst_and_wait();
    end
    $display("DONE clear sweep (event minus clear in ns : DONE):%s", sweep);
    read_bursts_count(value);

    // BOTH RESETS DURING A BURST
    // Asserted together once the frames are in, so the burst is abandoned and gives no record.
    send_zero_burst();
    wait (stream_index[0] == stream_count[0] && stream_index[1] == stream_count[1]);
    repeat (100) @(clk_fell);
    @(hclk_fell);
    fork
      clk_reset_pulse();
      hreset_pulse();
    join
    loose_headers.delete(records_done);
    @(hclk_fell);
    write_ok(ADDR_CTRL, 32'h1);
    ctrl_mirror = 2'b01;
    write_ok(ADDR_CFG, 32'h5);
    cfg_mirror = 5'd5;
    wait_clk_ready();
    settle();
    read_status(value);
    read_bursts_count(value);
    if (value != 0) fail($sformatf("BURSTS %0d after both resets", value));
    burst_and_wait();

    // RST_N DURING A RECORD
    // The first beat is held while rst_n cuts the record. res_valid must fall at once, and no DONE may follow.
    settle();
    read_bursts_count(bursts_before);
    res_ready_request = 1'b0;
    send_zero_burst();
    wait (res_valid);
    repeat (5) @(clk_fell);
    clk_reset_pulse();
    res_ready_request = 1'b1;
    loose_headers.delete(records_done);
    @(hclk_fell);
    wait_clk_ready();
    settle();
    read_status(value);
    read_bursts_count(value);
    if (value != bursts_before) fail("BURSTS counted a record cut by rst_n");
    burst_and_wait();
    settle();
    read_status(value);

    // RST_N DURING THE THRESHOLD COPY
    // With L the cycle of the last input beat, the copy reads in L + 3 to L + 18, and rst_n
    // falls in L + 5. The cut copy must leave the port to AHB, so the accesses below complete.
    send_zero_burst();
    wait (stream_index[0] == stream_count[0] && stream_index[1] == stream_count[1]);
    repeat (4) @(clk_fell);
    clk_reset_pulse();
    loose_headers.delete(records_done);
    @(hclk_fell);
    wait_clk_ready();
    thr_model[510] = ~thr_model[510];
    write_ok(ADDR_THR + 12'(4 * 510), {16'd0, thr_model[510]});
    expect_read(ADDR_THR + 12'(4 * 510), {16'd0, thr_model[510]}, "THR word 510 after a cut copy");
    burst_and_wait();

    // RST_N IN TEST MODE
    // test_mode changes only while rst_n and the synchronizer outputs are all high, so the
    // reset mux never glitches. THR accesses and the DONE of a burst must still cross while it is high.
    clear_status(4'b0001);
    settle();
    read_bursts_count(bursts_before);
    test_mode = 1'b1;
    clk_reset_pulse();
    @(hclk_fell);
    wait_clk_ready();
    thr_model[511] = ~thr_model[511];
    write_ok(ADDR_THR + 12'(4 * 511), {16'd0, thr_model[511]});
    expect_read(ADDR_THR + 12'(4 * 511), {16'd0, thr_model[511]}, "THR word 511 written in test mode");
    burst_and_wait();
    settle();
    read_status(value);
    if (!value[0]) fail("no DONE after a burst in test mode");
    read_bursts_count(value);
    if (value != bursts_before + 1) fail($sformatf("BURSTS %0d after a burst in test mode, %0d before", value, bursts_before));
    test_mode = 1'b0;

    // LATENCY SWEEPS
    event_sweeps();
    cfg_sweeps();
    copy_sweep();
    print_sweeps();

    // FINAL CHECKS
    expect_read(ADDR_CFG, {27'd0, cfg_mirror}, "CFG at the end of the run");
    check_table("table at the end of the run");
    $display("Activity: %s", activity());
    print_thr_waits();
    print_event_irq();
    print_hrdata();
    for (int domain = 0; domain < 2; domain++) begin
      for (int write = 0; write < 2; write++) begin
        $display("Crossing trials, %s during a THR %s: %0d OKAY, %0d ERROR, %0d abandoned", domain ? "rst_n" : "hresetn",
                 write ? "write" : "read", crossing_outcomes[domain][write][OKAY], crossing_outcomes[domain][write][ERROR],
                 crossing_outcomes[domain][write][ABORT]);
      end
    end
  endtask

  // REVIEW FINDINGS BY RUN
  //   R1   turnaround: worst and workload, from bursts one pass apart (FIGURE turnaround_cycles)
  //   R2   LANES = 1: every run, the design's default, with the lane count from params.hex; LANES = 2 has no run
  //   R3   reset during a THR crossing: ahb, each domain alone in every cycle of a write and a read
  //   R4   access right after hresetn: every run (CFG at power-up), reset_ahb (CTRL after each pulse), ahb
  //   R5   false events after a one-domain reset: ahb (odd and even counts), reset_clk and reset_ahb polls
  //   R6   configuration after a clk-only reset: reset_clk
  //   R7   SRAM read budget: timing only, no run
  //   R8   accept-path reserve: timing only, no run
  //   R9   short bursts back to back: short_burst and workload
  //   R10  thresholds rewritten during a burst: thr_cfg
  //   sector index from the mf header: every result record, most varied in random and workload
  //   pairing after framing errors and mid-frame resets: framing and reset_clk
  //   crossing latencies: THR wait states and irq in every run, STATUS, CFG and copy sweeps in ahb
  //   hrdata held between reads: every hclk cycle of every run
  //   threshold table through both resets: reset_clk, reset_ahb and ahb (full read-back)
  //   order nibbles of set sizes 10 to 14, rst_n in the last read of a pass: pass_end
  //   rst_n release in test mode: ahb

  // MAIN
  real watchdog_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns != BOUNDS_PERIOD_NS) fail($sformatf("latency bounds hold for a clk period of %0.3f ns, not %0.3f", BOUNDS_PERIOD_NS, period_ns));
    for (int passes = 0; passes <= 16; passes++) length_by_passes[passes] = -1;
    watchdog_ns = 3.0e6;
    if (test_name != "ahb") begin
      load_case();
      watchdog_ns = 1.0e6 + 2.0 * run_cycles * period_ns;
    end
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
      end
    join_none
    if (test_name == "ahb") run_register_tests();
    else run_case();
    $display("BENCH PASS");
    $finish;
  end

endmodule
