// Partition testbench

`timescale 1ns / 1ps

module ecd_part_tb;

  import ecd_model_pkg::*;

  localparam int LAG = 64;
  localparam int CFG_LIMIT = 300;
  localparam int CHANNEL_WRITE_LIMIT = 12;
  localparam int AT_ONCE_LIMIT = 4;
  localparam int QUIET_CYCLES = 48;
  localparam real PI = 3.14159265358979;

  // Ports
  logic        core_clk;
  logic        rst_n;
  logic [1:0]  part_id;
  logic        smp_valid;
  logic [2:0]  smp_channel;
  logic [13:0] smp_data;
  logic        smp_gap;
  logic [9:0]  pwm_phase;
  logic        period_valid;
  logic        period_zero;
  logic        period_last;
  logic        period_late;
  logic        ref_valid;
  logic        ref_zero;
  logic        ref_last;
  logic        ref_late;
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        res_valid;
  logic [2:0]  res_channel;
  logic [23:0] res_data;
  logic        res_good;
  logic        bist_start;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  ecd_part dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .part_id     (part_id),
    .smp_valid   (smp_valid),
    .smp_channel (smp_channel),
    .smp_data    (smp_data),
    .smp_gap     (smp_gap),
    .pwm_phase   (pwm_phase),
    .period_valid (period_valid),
    .period_zero (period_zero),
    .period_last (period_last),
    .period_late (period_late),
    .ref_valid   (ref_valid),
    .ref_zero    (ref_zero),
    .ref_last    (ref_last),
    .ref_late    (ref_late),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error),
    .res_valid   (res_valid),
    .res_channel (res_channel),
    .res_data    (res_data),
    .res_good    (res_good),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Model self-test, run before every test
  int  selftest_errors;
  bit  selftest_done;

  ecd_model_selftest u_model_selftest (
    .errors (selftest_errors),
    .done   (selftest_done)
  );

  // Clock
  real period_ns;

  // Watchdog on simulated time, in case the cycle count stops
  initial begin
    #(4.0e6);
    fail("watchdog: 4 ms of simulated time");
  end

  initial begin
    period_ns = 6.4;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Failure reporting
  bit failed;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // Random numbers, independent of the simulator's seed
  longint unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Events for the model, in capture order
  typedef enum int {
    EV_SAMPLE,
    EV_WRITE,
    EV_CHANNEL_WRITE,
    EV_READ,
    EV_RESET,
    EV_BIST,
    EV_DECIDE,
    EV_DERIVED,
    EV_OPEN_WRITE
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    longint      stamp;
    int          channel;
    longint      x;
    bit          gap;
    int          pwm;
    longint      probe;
    longint      ripple;
    int          addr;
    logic [31:0] data;
    bit          error;
    longint      t_issue;
    longint      t_done;
    int          part;
  } model_event_t;

  function automatic model_event_t new_event(event_kind_t kind, longint stamp);
    model_event_t ev;
    ev.kind = kind;
    ev.stamp = stamp;
    ev.channel = 0;
    ev.x = 0;
    ev.gap = 0;
    ev.pwm = 0;
    ev.probe = 0;
    ev.ripple = 0;
    ev.addr = 0;
    ev.data = '0;
    ev.error = 0;
    ev.t_issue = 0;
    ev.t_done = 0;
    ev.part = 0;
    return ev;
  endfunction

  typedef struct {
    int     channel;
    int     data;
    bit     good;
    longint cycle;
    int     epoch;
  } dut_result_t;

  // One consistent history of the model
  class tb_candidate;
    ecd_part_model model;
    int            result_index;
    int            epoch;
    bit            pend_active;
    int            pend_addr;
    logic [31:0]   pend_data;
    int            pend_channel;
    longint        pend_deadline;

    function tb_candidate copy();
      tb_candidate other;
      other = new();
      other.model = model.copy();
      other.result_index = result_index;
      other.epoch = epoch;
      other.pend_active = pend_active;
      other.pend_addr = pend_addr;
      other.pend_data = pend_data;
      other.pend_channel = pend_channel;
      other.pend_deadline = pend_deadline;
      return other;
    endfunction

    function bit same(tb_candidate other);
      if (result_index != other.result_index || epoch != other.epoch) return 0;
      if (pend_active != other.pend_active) return 0;
      return model.same_state(other.model);
    endfunction

    function void apply_pending();
      if (pend_active) begin
        model.write_reg(pend_addr, pend_data);
        pend_active = 0;
      end
    endfunction
  endclass

  // Bench state
  string        test_name;
  longint       cycle;
  longint       max_cycles;
  int           taps;
  bit           models_ready;
  model_event_t events[$];
  dut_result_t  dut_results[$];
  tb_candidate  cands[$];
  string        last_mismatch;
  int           dut_epoch;
  longint       reset_stamps[$];
  int           max_latency;

  // Statistics of the primary history
  ecd_result_t  stat_results[$];
  longint       stat_stamps[$];
  real          residual_sum[8];
  real          ripple_sum[8];
  int           residual_count[8];
  longint       residual_from;
  int           latency_limit;
  bit           trace_results;
  longint       stats_from;

  // Reset drive
  bit           rst_next;
  bit           rst_at_edge;
  bit           reset_seen;
  int           reset_part;

  // Traffic generator
  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_FULL,
    TRAFFIC_RATE
  } traffic_mode_t;

  traffic_mode_t traffic_mode;
  bit           stop_after_window;
  bit           stop_after_frame;
  int           next_channel;
  int           bench_frame;
  int           tb_period;
  int           tb_window_end;
  longint       rate_count;
  bit           gap_next;
  longint       last_sent_tick[8];
  longint       last_sample_stamp;
  longint       windows_at_input;
  longint       results_at_output;
  real          amp[8];
  real          phi[8];
  int           dc[8];
  real          rip_amp[8];
  int           rip_shift[8];
  int           noise;
  int           pwm_mode;
  int unsigned  pwm_acc;
  int unsigned  pwm_step;
  int           pwm_offset;
  int           pwm_now;

  // Configuration master
  typedef enum int {
    CFG_IDLE,
    CFG_WAIT
  } cfg_state_t;

  typedef enum int {
    OP_MODEL_WRITE,
    OP_MODEL_READ,
    OP_CHANNEL_WRITE,
    OP_PLAIN
  } op_kind_t;

  typedef struct {
    op_kind_t    kind;
    bit          write;
    int          addr;
    logic [31:0] wdata;
    int          slot_channel;
    int          slot;
    logic [31:0] mask;
    logic [31:0] want;
    int          expect_error;
    int          min_cycles;
    int          max_cycles;
    string       what;
  } cfg_op_t;

  cfg_state_t   cfg_state;
  cfg_op_t      cfg_ops[$];
  longint       cfg_armed;
  int           cfg_aborted;
  logic [31:0]  cfg_resp_rdata;
  bit           cfg_resp_error;
  longint       cfg_t_issue;
  longint       cfg_t_done;

  // Output monitor state
  logic [2:0]   last_res_channel;
  logic [23:0]  last_res_data;
  logic         last_res_good;
  logic [31:0]  last_cfg_rdata;
  logic         last_cfg_error;
  bit           bist_pulse;
  typedef enum int {
    BIST_IDLE,
    BIST_RUNNING,
    BIST_FINISHED
  } bist_monitor_t;
  bist_monitor_t bist_monitor;
  longint       bist_start_edge;
  longint       bist_done_edge;

  // ------------------------------------------------------------------
  // Cycle step

  // Work of one cycle, after the falling edge, on the values after edge 'cycle'
  event tick_event;
  bit   running;

  always @(negedge core_clk) begin
    if (running && $time > 0) begin
      cycle++;
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", max_cycles));
      end
      observe();
      scoreboard(0);
      drive_reset();
      drive_traffic();
      drive_cfg();
      drive_bist();
      ->tick_event;
    end
  end

  task automatic tick();
    @(tick_event);
  endtask

  task automatic ticks(int count);
    for (int i = 0; i < count; i++) begin
      tick();
    end
  endtask

  // ------------------------------------------------------------------
  // Output checks, on the values after edge 'cycle'

  function automatic void observe();
    dut_result_t result;

    // Hold every output low in reset
    if (!rst_at_edge) begin
      if (res_valid !== 1'b0 || res_channel !== 3'd0 || res_data !== 24'd0 || res_good !== 1'b0) begin
        fail("result outputs not low in reset");
      end
      if (cfg_ready !== 1'b0 || cfg_rdata !== 32'd0 || cfg_error !== 1'b0) begin
        fail("cfg outputs not low in reset");
      end
      if (bist_done !== 1'b0 || bist_fail !== 3'd0) begin
        fail("BIST outputs not low in reset");
      end
      if ({period_valid, period_zero, period_last, period_late} !== 4'd0) begin
        fail("period outputs not low in reset");
      end
      last_res_channel = '0;
      last_res_data = '0;
      last_res_good = '0;
      last_cfg_rdata = '0;
      last_cfg_error = '0;
      bist_monitor = BIST_IDLE;
      return;
    end

    // Results only with res_valid, held between results
    if ($isunknown({res_valid, res_channel, res_data, res_good})) begin
      fail("result outputs unknown");
    end
    if (res_valid) begin
      result.channel = int'(res_channel);
      result.data = int'(res_data);
      result.good = res_good;
      result.cycle = cycle;
      result.epoch = dut_epoch;
      dut_results.push_back(result);
      results_at_output++;
      last_res_channel = res_channel;
      last_res_data = res_data;
      last_res_good = res_good;
    end else if (res_channel !== last_res_channel || res_data !== last_res_data || res_good !== last_res_good) begin
      fail("result outputs changed without res_valid");
    end

    if ($isunknown({period_valid, period_zero, period_last, period_late})) begin
      fail("period outputs unknown");
    end
    if (reference_on) begin
      check_period();
    end

    // Responses only to a request, held between responses
    if ($isunknown({cfg_ready, cfg_rdata, cfg_error})) begin
      fail("cfg outputs unknown");
    end
    if (cfg_ready) begin
      if (cfg_state != CFG_WAIT || cycle < cfg_t_issue) begin
        fail("cfg_ready without a request");
      end
      last_cfg_rdata = cfg_rdata;
      last_cfg_error = cfg_error;
    end else if (cfg_rdata !== last_cfg_rdata || cfg_error !== last_cfg_error) begin
      fail("cfg_rdata or cfg_error changed without cfg_ready");
    end

    // BIST outputs
    if ($isunknown({bist_done, bist_fail})) begin
      fail("BIST outputs unknown");
    end
    case (bist_monitor)
      BIST_IDLE: begin
        if (bist_done) begin
          fail("bist_done without a BIST");
        end
      end
      BIST_RUNNING: begin
        // The count stops in the cycle of the start at the ports, so the period outputs fall as
        // they follow a decision
        if (cycle >= bist_start_edge + PERIOD_LAG && period_valid) begin
          fail($sformatf("period_valid high %0d cycles after the BIST start", cycle - bist_start_edge));
        end
        if (cycle > bist_start_edge + 2 && bist_done) begin
          if (cycle < bist_start_edge + 2560) begin
            fail($sformatf("BIST done after %0d cycles, shorter than one March C- pass", cycle - bist_start_edge));
          end
          bist_monitor = BIST_FINISHED;
          bist_done_edge = cycle;
        end
      end
      default: begin
        if (!bist_done) begin
          fail("bist_done dropped without a start or reset");
        end
        if (bist_fail !== 3'd0) begin
          fail($sformatf("bist_fail %b on a good memory", bist_fail));
        end
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  // An event goes back in time past samples and alignment decisions only, never past accesses
  function automatic void push_event(model_event_t ev);
    int position;
    position = events.size();
    while (position > 0 && events[position - 1].stamp > ev.stamp
           && (events[position - 1].kind == EV_SAMPLE || events[position - 1].kind == EV_DECIDE)) begin
      position--;
    end
    events.insert(position, ev);
  endfunction

  function automatic bit lost_to_reset(longint stamp);
    foreach (reset_stamps[i]) begin
      if (reset_stamps[i] > stamp && reset_stamps[i] <= stamp + latency_limit + 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit run_sample(tb_candidate cd, model_event_t ev, bit primary);
    ecd_result_t expected;
    dut_result_t seen;
    longint residual;
    bit dumped;
    dumped = cd.model.sample(ev.channel, ev.x, ev.gap, ev.pwm, expected);
    if (primary && ev.stamp >= residual_from) begin
      residual = cd.model.last_y[ev.channel] - ev.probe;
      residual_sum[ev.channel] += real'(residual) * real'(residual);
      ripple_sum[ev.channel] += real'(ev.ripple) * real'(ev.ripple);
      residual_count[ev.channel]++;
    end
    if (!dumped) begin
      return 1;
    end
    if (cd.result_index >= dut_results.size() || dut_results[cd.result_index].epoch != cd.epoch) begin
      if (lost_to_reset(ev.stamp)) begin
        return 1;
      end
      last_mismatch = $sformatf("no result for channel %0d, sample at cycle %0d (expected data %0d good %0d)",
                                ev.channel, ev.stamp, expected.z, expected.good);
      return 0;
    end
    seen = dut_results[cd.result_index];
    if (trace_results && primary) begin
      $display("[%0d] result channel %0d data %0d good %0d at cycle %0d; model: sample at %0d, data %0d good %0d, In %0d, Qn %0d",
               cycle, seen.channel, sext(seen.data, 24), seen.good, seen.cycle, ev.stamp, expected.z, expected.good,
               expected.in_value, expected.qn_value);
    end
    if (seen.channel != expected.channel || seen.data != int'(expected.z & 24'hFFFFFF) || seen.good != expected.good) begin
      last_mismatch = $sformatf("result at cycle %0d: channel %0d data %0d good %0d, expected channel %0d data %0d good %0d (sample at cycle %0d, In %0d, Qn %0d)",
                                seen.cycle, seen.channel, sext(seen.data, 24), seen.good, expected.channel, expected.z,
                                expected.good, ev.stamp, expected.in_value, expected.qn_value);
      return 0;
    end
    if (seen.cycle - ev.stamp > latency_limit) begin
      last_mismatch = $sformatf("result of the sample at cycle %0d took %0d cycles", ev.stamp, seen.cycle - ev.stamp);
      return 0;
    end
    if (primary && ev.stamp >= stats_from) begin
      if (seen.cycle - ev.stamp > max_latency) begin
        max_latency = int'(seen.cycle - ev.stamp);
      end
      stat_results.push_back(expected);
      stat_stamps.push_back(ev.stamp);
    end
    cd.result_index++;
    return 1;
  endfunction

  function automatic bit run_event(tb_candidate cd, model_event_t ev, bit primary, ref tb_candidate next[$]);
    tb_candidate alternative;
    logic [31:0] expected;
    if (cd.pend_active && ev.stamp > cd.pend_deadline) begin
      cd.apply_pending();
    end
    case (ev.kind)
      EV_SAMPLE: begin
        if (cd.pend_active && ev.channel == cd.pend_channel) begin
          alternative = cd.copy();
          alternative.apply_pending();
          if (run_sample(alternative, ev, 0)) begin
            next.push_back(alternative);
          end
        end
        return run_sample(cd, ev, primary);
      end
      EV_WRITE: begin
        cd.apply_pending();
        cd.model.write_reg(ev.addr, ev.data);
      end
      EV_CHANNEL_WRITE: begin
        cd.apply_pending();
        cd.pend_active = 1;
        cd.pend_addr = ev.addr;
        cd.pend_data = ev.data;
        cd.pend_channel = (ev.addr < 12'h040) ? (ev.addr - 12'h010) : ((ev.addr - 12'h040) / 16);
        cd.pend_deadline = ev.t_done + 4;
      end
      EV_READ: begin
        cd.apply_pending();
        expected = cd.model.read_reg(ev.addr);
        if (ev.error || ev.data !== expected) begin
          last_mismatch = $sformatf("read of 0x%03h at cycle %0d: 0x%08h error %0d, expected 0x%08h",
                                    ev.addr, ev.t_issue, ev.data, ev.error, expected);
          return 0;
        end
      end
      EV_DECIDE: begin
        cd.model.decide(ev.data[3], ev.data[2], ev.data[1], ev.data[0]);
      end
      EV_DERIVED: begin
        cd.model.derived();
      end
      EV_OPEN_WRITE: begin
        cd.apply_pending();
        cd.pend_active = 1;
        cd.pend_addr = ev.addr;
        cd.pend_data = ev.data;
        cd.pend_channel = ev.channel;
        cd.pend_deadline = ev.t_done;
      end
      EV_RESET: begin
        if (cd.result_index < dut_results.size() && dut_results[cd.result_index].epoch == cd.epoch) begin
          last_mismatch = $sformatf("result at cycle %0d that the model does not produce",
                                    dut_results[cd.result_index].cycle);
          return 0;
        end
        cd.epoch++;
        cd.pend_active = 0;
        cd.model.part_id = ev.part;
        cd.model.reset();
      end
      default: begin
        cd.apply_pending();
        cd.model.bist();
      end
    endcase
    return 1;
  endfunction

  function automatic void apply_to_all(model_event_t ev);
    tb_candidate next[$];
    tb_candidate branches[$];
    for (int i = 0; i < cands.size(); i++) begin
      if (run_event(cands[i], ev, i == 0, branches)) begin
        next.push_back(cands[i]);
      end
    end
    foreach (branches[i]) begin
      next.push_back(branches[i]);
    end

    // Drop histories that have become identical
    if (next.size() > 1) begin
      for (int i = 0; i < next.size(); i++) begin
        for (int j = next.size() - 1; j > i; j--) begin
          if (next[i].same(next[j])) begin
            next.delete(j);
          end
        end
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("model mismatch: %s", last_mismatch));
    end
    cands = next;
  endfunction

  function automatic void scoreboard(bit everything);
    if (!models_ready) begin
      return;
    end
    while (events.size() > 0 && (everything || events[0].stamp <= cycle - LAG)) begin
      apply_to_all(events.pop_front());
    end
  endfunction

  // Process every event and settle pending writes; only when quiet
  function automatic void flush();
    scoreboard(1);
    foreach (cands[i]) begin
      cands[i].apply_pending();
    end
  endfunction

  // ------------------------------------------------------------------
  // Reset drive

  function automatic void drive_reset();
    model_event_t ev;
    if (rst_n === 1'b1 && !rst_next) begin
      dut_epoch++;
      reset_stamps.push_back(cycle + 1);
      ev = new_event(EV_RESET, cycle + 1);
      ev.part = reset_part;
      if (models_ready) begin
        push_event(ev);
      end
    end
    rst_n = rst_next;
    rst_at_edge = rst_next;
  endfunction

  // ------------------------------------------------------------------
  // Samples and PWM phase

  function automatic int window_end_taken();
    return (tb_window_end >= tb_period) ? tb_period - 1 : tb_window_end;
  endfunction

  function automatic real triangle(int p);
    p = p & 1023;
    return (p < 512) ? real'(2 * p - 511) / 511.0 : real'(1535 - 2 * p) / 511.0;
  endfunction

  function automatic void drive_traffic();
    bit send;
    model_event_t ev;
    real angle;
    longint x;
    int c;

    // Advance the PWM phase
    pwm_acc = (pwm_acc + pwm_step) & 24'hFFFFFF;
    if (pwm_mode == 1) begin
      pwm_now = ((carrier_phase(bench_frame, tb_period) >> 6) + pwm_offset) & 1023;
    end else begin
      pwm_now = int'(pwm_acc >> 14);
    end
    pwm_phase = 10'(pwm_now);

    // Decide whether a sample goes in this cycle
    case (traffic_mode)
      TRAFFIC_FULL: send = 1;
      TRAFFIC_RATE: send = ((rate_count + 1) * 16 / 25) != (rate_count * 16 / 25);
      default: send = 0;
    endcase
    rate_count++;
    drive_reference(send && rst_next, next_channel);

    if (!send) begin
      smp_valid = 1'b0;
      smp_channel = 3'(rand32());
      smp_data = 14'(rand32());
      smp_gap = 1'(rand32());
      return;
    end

    c = next_channel;
    angle = 2.0 * PI * real'(bench_frame) / real'(tb_period) + phi[c];
    ev = new_event(EV_SAMPLE, cycle + 1);
    ev.channel = c;
    ev.pwm = pwm_now;
    ev.probe = longint'(amp[c] * $cos(angle)) + dc[c];
    ev.ripple = longint'(rip_amp[c] * triangle(pwm_now + rip_shift[c]));
    x = ev.probe + ev.ripple;
    if (noise > 0) begin
      x += rand_range(-noise, noise);
    end
    x = sat(x, 14);
    ev.x = x;
    ev.gap = gap_next && c == 0;
    smp_valid = 1'b1;
    smp_channel = 3'(c);
    smp_data = 14'(x);
    smp_gap = ev.gap;

    // Samples during reset are not taken
    if (rst_next) begin
      if (ev.gap) begin
        gap_next = 0;
      end
      if (models_ready) begin
        push_event(ev);
      end
      if (reference_on) begin
        predict_sample(c, ev.gap, cycle + 1);
      end
      if (c == 0) begin
        noted_stamps.push_back(cycle + 1);
        channel0_history.push_back(cycle + 1);
        if (first_channel0 < 0) begin
          first_channel0 = cycle + 1;
        end
      end
      last_sent_tick[c] = cycle;
      last_sample_stamp = cycle + 1;
      if (bench_frame == window_end_taken()) begin
        windows_at_input++;
      end
      next_channel = (c + 1) % 8;
      if (c == 7) begin
        if (stop_after_frame || (stop_after_window && bench_frame == window_end_taken())) begin
          traffic_mode = TRAFFIC_OFF;
          stop_after_frame = 0;
          stop_after_window = 0;
        end
        bench_frame = (bench_frame + 1) % tb_period;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Configuration master, running queued accesses one after another

  function automatic void finish_op(cfg_op_t op);
    model_event_t ev;
    longint took;
    took = cfg_t_done - cfg_t_issue;
    if (op.expect_error >= 0 && cfg_resp_error != op.expect_error[0]) begin
      fail($sformatf("%s: access to 0x%03h answered with cfg_error %0d", op.what, op.addr, cfg_resp_error));
    end
    if (took > op.max_cycles || took < op.min_cycles) begin
      fail($sformatf("%s: access to 0x%03h took %0d cycles", op.what, op.addr, took));
    end
    if ((cfg_resp_rdata & op.mask) !== (op.want & op.mask)) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     op.what, op.addr, cfg_resp_rdata, op.want, op.mask));
    end
    case (op.kind)
      OP_MODEL_WRITE: begin
        if (open_write) begin
          // The write under traffic stops the count with the sample at its issue or the one
          // after, and either order is allowed
          ev = new_event(EV_OPEN_WRITE, cfg_t_issue - 1);
          ev.channel = op.slot_channel;
          ev.t_done = cfg_t_issue;
          open_write = 0;
        end else if (op.addr == 12'h006) begin
          // The dumps of samples from 5 cycles before the request on take the new gain
          ev = new_event(EV_WRITE, cfg_t_issue - 6);
        end else begin
          ev = new_event(EV_WRITE, cfg_t_issue);
        end
        ev.addr = op.addr;
        ev.data = op.wdata;
        push_event(ev);
        if (op.addr == 12'h004) begin
          ev = new_event(EV_DERIVED, cfg_t_done);
          push_event(ev);
          pred_deriving = 0;
        end
        note_register(op.addr, op.wdata);
      end
      OP_MODEL_READ: begin
        ev = new_event(EV_READ, cfg_t_issue);
        ev.addr = op.addr;
        ev.data = cfg_resp_rdata;
        ev.error = cfg_resp_error;
        ev.t_issue = cfg_t_issue;
        push_event(ev);
      end
      OP_CHANNEL_WRITE: begin
        ev = new_event(EV_CHANNEL_WRITE, cfg_t_issue - 12);
        ev.addr = op.addr;
        ev.data = op.wdata;
        ev.t_issue = cfg_t_issue;
        ev.t_done = cfg_t_done;
        push_event(ev);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void drive_cfg();
    bit just_done;
    cfg_op_t op;
    just_done = 0;

    // Abort an access that reset cuts off
    if (!rst_next && cfg_state == CFG_WAIT) begin
      cfg_state = CFG_IDLE;
      void'(cfg_ops.pop_front());
      cfg_aborted++;
    end

    if (cfg_state == CFG_WAIT) begin
      if (cfg_ready) begin
        cfg_resp_rdata = cfg_rdata;
        cfg_resp_error = cfg_error;
        cfg_t_done = cycle;
        cfg_state = CFG_IDLE;
        just_done = 1;
        finish_op(cfg_ops.pop_front());
      end else if (cycle - cfg_t_issue >= CFG_LIMIT) begin
        fail($sformatf("no cfg_ready within %0d cycles for address 0x%03h", CFG_LIMIT, cfg_ops[0].addr));
      end
    end

    if (cfg_state == CFG_IDLE && cfg_ops.size() > 0 && !just_done && rst_next) begin
      op = cfg_ops[0];
      if (op.slot_channel < 0
          || (last_sent_tick[op.slot_channel] >= cfg_armed
              && cycle - last_sent_tick[op.slot_channel] == op.slot)) begin
        cfg_state = CFG_WAIT;
        cfg_t_issue = cycle + 1;
        if (op.kind == OP_MODEL_WRITE && (op.addr == 12'h004 || op.addr == 12'h005)) begin
          predict_restart(cycle + 1, op.addr == 12'h004);
          period_hold_until = cycle + 1 + PERIOD_LAG + 2;
        end
        cfg_valid = 1'b1;
        cfg_write = op.write;
        cfg_addr = 12'(op.addr);
        cfg_wdata = op.write ? op.wdata : rand32();
        return;
      end
    end

    if (cfg_state == CFG_IDLE) begin
      cfg_valid = 1'b0;
      cfg_write = 1'(rand32());
      cfg_addr = 12'(rand32());
      cfg_wdata = rand32();
    end
  endfunction

  function automatic void queue_op(op_kind_t kind, bit write, int addr, logic [31:0] wdata, string what);
    cfg_op_t op;
    op.kind = kind;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.slot_channel = -1;
    op.slot = 0;
    op.mask = '0;
    op.want = '0;
    op.expect_error = (kind == OP_PLAIN) ? -1 : 0;
    op.min_cycles = 0;
    op.max_cycles = CFG_LIMIT;
    op.what = what;
    if (cfg_ops.size() == 0) begin
      cfg_armed = cycle;
    end
    cfg_ops.push_back(op);
  endfunction

  // Wait until every queued access has completed
  task automatic cfg_sync();
    while (cfg_ops.size() > 0) begin
      tick();
    end
  endtask

  // ------------------------------------------------------------------
  // BIST start pulse

  function automatic void drive_bist();
    bist_start = bist_pulse && rst_next;
    if (bist_pulse && rst_next) begin
      bist_monitor = BIST_RUNNING;
      bist_start_edge = cycle + 1;
    end
    bist_pulse = 0;
  endfunction

  // ------------------------------------------------------------------
  // Access helpers

  function automatic void note_register(int addr, logic [31:0] data);
    if (addr == 12'h004) begin
      tb_period = period_taken(int'(data[10:0]));
      tb_window_end = window_end_default(int'(part_id), tb_period);
      bench_frame = 0;
    end
    if (addr == 12'h005) begin
      tb_window_end = int'(data[9:0]);
      bench_frame = 0;
    end
  endfunction

  // Write checked by the model; the bench keeps traffic away while it lands
  function automatic void write_reg(int addr, logic [31:0] data);
    queue_op(OP_MODEL_WRITE, 1, addr, data, "register write");
  endfunction

  // Model write at a stamp of the bench's choosing, for a write that lands late
  function automatic void model_write(int addr, logic [31:0] data, longint stamp);
    model_event_t ev;
    ev = new_event(EV_WRITE, stamp);
    ev.addr = addr;
    ev.data = data;
    push_event(ev);
  endfunction

  // Read checked by the model
  function automatic void read_reg(int addr);
    queue_op(OP_MODEL_READ, 0, addr, 0, "register read");
  endfunction

  // Read checked here
  function automatic void expect_read(int addr, logic [31:0] mask, logic [31:0] want, string what);
    queue_op(OP_PLAIN, 0, addr, 0, what);
    cfg_ops[$].mask = mask;
    cfg_ops[$].want = want;
    cfg_ops[$].expect_error = 0;
  endfunction

  // Access with its own limits
  function automatic void plain_access(bit write, int addr, logic [31:0] wdata, int expect_error,
                                       int min_cycles, int max_cycles, string what);
    queue_op(OP_PLAIN, write, addr, wdata, what);
    cfg_ops[$].expect_error = expect_error;
    cfg_ops[$].min_cycles = min_cycles;
    cfg_ops[$].max_cycles = max_cycles;
  endfunction

  // Posted table write; with apply set the model takes it at once
  function automatic void write_reg_posted(int addr, logic [31:0] data, bit apply);
    queue_op(apply ? OP_MODEL_WRITE : OP_PLAIN, 1, addr, data, "posted table write");
    cfg_ops[$].expect_error = 0;
    cfg_ops[$].max_cycles = AT_ONCE_LIMIT;
  endfunction

  // Coefficient or phase write at a cycle slot after a sample of its channel
  function automatic void write_channel(int addr, logic [31:0] data, int slot);
    queue_op(OP_CHANNEL_WRITE, 1, addr, data, "coefficient or phase write");
    cfg_ops[$].max_cycles = CHANNEL_WRITE_LIMIT;
    if (slot >= 0) begin
      cfg_ops[$].slot_channel = (addr < 12'h040) ? (addr - 12'h010) : ((addr - 12'h040) / 16);
      cfg_ops[$].slot = slot;
    end
  endfunction

  // Start traffic once the queued accesses are done
  task automatic start_traffic(traffic_mode_t mode);
    cfg_sync();
    traffic_mode = mode;
  endtask

  // Stop traffic, let the pipeline drain, and bring the model up to date
  // Traffic always stops after channel 7, so that frames stay whole
  task automatic quiet();
    cfg_sync();
    if (traffic_mode != TRAFFIC_OFF) begin
      stop_after_frame = 1;
      while (traffic_mode != TRAFFIC_OFF) begin
        tick();
      end
    end
    ticks(QUIET_CYCLES);
    flush();
  endtask

  // Run traffic to the end of a window and drain
  task automatic finish_window();
    if (traffic_mode != TRAFFIC_OFF) begin
      stop_after_window = 1;
      while (traffic_mode != TRAFFIC_OFF) begin
        tick();
      end
    end
    quiet();
  endtask

  task automatic run_traffic(traffic_mode_t mode, int count);
    start_traffic(mode);
    ticks(count);
  endtask

  // Reset for 'length' edges; the power-up reset has held since time zero
  task automatic apply_reset(int length, int part);
    reset_part = part;
    rst_next = 0;
    if (!reset_seen) begin
      reset_seen = 1;
      dut_epoch++;
      reset_stamps.push_back(1);
      part_id = 2'(part);
      ticks(length - 1);
    end else begin
      tick();
      part_id = 2'(part);
      ticks(length - 1);
    end
    rst_next = 1;
    next_channel = 0;
    bench_frame = 0;
    tb_period = 64;
    tb_window_end = 16 * part + 15;
  endtask

  // ------------------------------------------------------------------
  // Idle window: with no sample, access or BIST in the partition, no gated clock may rise and no
  // SRAM may be enabled. The bench only marks the window, since it sees the partition at its
  // ports alone. The watch of make sim-idle is bound into every clock gate and SRAM and judges
  // the window as it closes.

  bit    idle_window = 0;
  string idle_what = "";

  task automatic hold_idle(int cycles, string what);
    idle_what = what;
    idle_window = 1;
    $display("[%0d] idle window %s opens for %0d cycles", cycle, what, cycles);
    ticks(cycles);
    idle_window = 0;
    $display("[%0d] idle window %s closes", cycle, what);

    // Give the watch a cycle to judge the window before the run ends
    tick();
  endtask

  // ------------------------------------------------------------------
  // Table contents

  logic [31:0] carrier_words[256];
  logic [63:0] segment_words[256];
  logic [31:0] temperature_words[256];

  function automatic logic [31:0] carrier_sinusoid(int a);
    int cosv;
    int sinv;
    cosv = int'(32767.0 * $cos(2.0 * PI * real'(a) / 256.0));
    sinv = int'(32767.0 * $sin(2.0 * PI * real'(a) / 256.0));
    return {16'(cosv), 16'(sinv)};
  endfunction

  function automatic logic [63:0] random_segment();
    return {16'(rand_range(-32768, 32767)), 16'(rand_range(-32768, 32767)),
            16'(rand_range(-32768, 32767)), 16'(rand_range(-32768, 32767))};
  endfunction

  function automatic logic [31:0] random_temperature();
    return {16'(rand_range(2048, 8191)), 16'(rand_range(-4000, 4000))};
  endfunction

  task automatic load_tables();
    $display("[%0d] loading tables", cycle);
    for (int a = 0; a < 256; a++) begin
      carrier_words[a] = carrier_sinusoid(a);
      segment_words[a] = random_segment();
      temperature_words[a] = random_temperature();
    end
    for (int a = 0; a < 256; a++) begin
      write_reg(12'h100 + a, carrier_words[a]);
      write_reg(12'h201 + 2 * a, segment_words[a][63:32]);
      write_reg(12'h200 + 2 * a, segment_words[a][31:0]);
      write_reg(12'h400 + a, temperature_words[a]);
    end
    cfg_sync();
  endtask

  // ------------------------------------------------------------------
  // Probe signal set-up

  function automatic int phase_of(real angle);
    int th;
    th = int'(angle / (2.0 * PI) * 65536.0);
    return th & 16'hFFFF;
  endfunction

  task automatic set_probes(real amplitude, real spread);
    for (int c = 0; c < 8; c++) begin
      amp[c] = amplitude * (1.0 - spread * real'(c) / 8.0);
      phi[c] = 2.0 * PI * real'(rand32() % 1000) / 1000.0;
      dc[c] = rand_range(-300, 300);
    end
  endtask

  task automatic set_ripple(real amplitude);
    for (int c = 0; c < 8; c++) begin
      rip_amp[c] = amplitude;
      rip_shift[c] = rand_range(0, 1023);
    end
  endtask

  // Lock every channel's phase to its probe
  task automatic lock_phases(int offset);
    for (int c = 0; c < 8; c++) begin
      write_channel(12'h010 + c, (phase_of(phi[c]) + offset) & 16'hFFFF, -1);
    end
  endtask

  // ------------------------------------------------------------------
  // Run start: reset, tap count, reset values, tables

  task automatic start_run(int part, int reset_length);
    logic [31:0] id;
    tb_candidate first;
    $display("[%0d] reset for %0d cycles, part_id %0d", cycle, reset_length, part);
    apply_reset(reset_length, part);

    // Read P_ID in the first cycle after reset
    expect_read(12'h000, 32'hFFFF_0000, 32'hECD1_0000, "P_ID");
    cfg_sync();
    id = cfg_resp_rdata;
    if (id[15:0] < 2 || id[15:0] > 10) begin
      fail($sformatf("P_ID reads 0x%08h", id));
    end
    if (cfg_t_issue != reset_stamps[$] + reset_length) begin
      fail("P_ID read did not start in the first cycle after reset");
    end
    taps = int'(id[15:0]);
    $display("[%0d] P_ID 0x%08h, CANCEL_TAPS %0d", cycle, id, taps);
    first = new();
    first.model = new(taps, part);
    first.model.follow_reference();
    first.result_index = dut_results.size();
    first.epoch = dut_epoch;
    first.pend_active = 0;
    cands.delete();
    cands.push_back(first);
    models_ready = 1;

    check_reset_values();
    load_tables();
  endtask

  // Close one test so that another can follow in the same run, with a model of its own
  task automatic next_test();
    quiet();
    models_ready = 0;
  endtask

  task automatic check_reset_values();
    for (int addr = 0; addr < 12'h028; addr++) begin
      read_reg(addr);
    end
    for (int c = 0; c < 8; c++) begin
      read_reg(12'h040 + 16 * c + rand_range(0, taps - 1));
    end
  endtask

  task automatic read_channel_state();
    for (int c = 0; c < 8; c++) begin
      read_reg(12'h010 + c);
      read_reg(12'h018 + c);
      read_reg(12'h020 + c);
      for (int k = 0; k < taps; k++) begin
        read_reg(12'h040 + 16 * c + k);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Period reference

  // The reference is a partition whose samples reach its ports in the same cycles as this
  // one's, a set number of samples ahead. Its count steps with its sample of channel 0, and
  // its bits reach the ref_* inputs ALIGN_DELAY cycles after its sample, which is as late as
  // the top's boundary and reference registers bring them.
  // Stamps count the capture edge, so the third cycle after a sample at the ports is stamp + 2
  localparam int PERIOD_LAG = 2;

  typedef struct {
    longint stamp;
    bit     valid;
    bit     zero;
    bit     last;
    bit     late;
  } period_state_t;

  typedef struct {
    longint stamp;
    int     channel;
  } dump_t;

  bit            reference_on;
  bit            reference_valid;
  int            reference_lead;
  period_state_t reference_states[$];
  period_state_t reference_shown;
  longint        noted_stamps[$];
  bit            pred_waiting;
  bit            pred_deriving;
  longint        pred_noted;
  int            pred_count;
  bit            pred_late;
  int            pred_starts;
  int            pred_start_frame;
  longint        pred_start_stamp;
  period_state_t pred_states[$];
  period_state_t pred_shown;
  dump_t         pred_dumps[$];
  int            period_lag;
  bit            period_hold;
  longint        period_hold_until;
  longint        first_start;
  longint        first_channel0;
  longint        channel0_history[$];
  bit            open_write;
  int            results_before;

  // Reference state after its sample that goes with ours of channel 'channel'
  function automatic period_state_t reference_after(int channel, longint stamp);
    period_state_t state;
    longint position;
    int     count;
    position = 8 * longint'(bench_frame) + channel + reference_lead;
    count = int'((position / 8) % tb_period);
    state.stamp = stamp;
    state.valid = reference_valid;
    state.zero = reference_valid && count == 0;
    state.last = reference_valid && count == tb_period - 1;
    state.late = reference_valid && (position % 8) >= 4;
    return state;
  endfunction

  // Restart the reference, with traffic stopped after a channel 7
  function automatic void set_reference(bit valid, int lead);
    first_channel0 = -1;
    reference_valid = valid;
    reference_lead = lead;
    reference_states.push_back(reference_after(-1, cycle + 1));
  endfunction

  // Drive ref_* for the cycle after this one, and pass the decision of a noted sample of
  // channel 0 to the model and the predictor. The decision goes before the sample of the
  // same cycle, because that sample already counts in the decided frame.
  function automatic void drive_reference(bit taken, int channel);
    model_event_t ev;
    if (taken) begin
      reference_states.push_back(reference_after(channel, cycle + 1));
    end
    while (reference_states.size() > 0 && reference_states[0].stamp <= cycle + 1 - ALIGN_DELAY) begin
      reference_shown = reference_states.pop_front();
    end
    if (reference_on) begin
      {ref_valid, ref_zero, ref_last, ref_late} = {reference_shown.valid, reference_shown.zero,
                                                   reference_shown.last, reference_shown.late};
    end else begin
      {ref_valid, ref_zero, ref_last, ref_late} = 4'd0;
    end
    while (noted_stamps.size() > 0 && noted_stamps[0] < cycle + 1 - ALIGN_DELAY) begin
      void'(noted_stamps.pop_front());
    end
    if (noted_stamps.size() > 0 && noted_stamps[0] == cycle + 1 - ALIGN_DELAY) begin
      void'(noted_stamps.pop_front());
      ev = new_event(EV_DECIDE, cycle + 1);
      ev.data = 32'({ref_valid, ref_zero, ref_last, ref_late});
      if (models_ready) begin
        push_event(ev);
      end
      predict_decide(cycle + 1 - ALIGN_DELAY, ref_valid, ref_zero, ref_last, ref_late);
    end
  endfunction

  // Frame count of the partition after a sample, from the alignment rule
  function automatic void predict_sample(int channel, bit gap, longint stamp);
    if (gap && channel != 0) begin
      pred_waiting = 1;
      pred_noted = -1;
    end
    if (channel == 0) begin
      if ((pred_waiting || gap) && !pred_deriving) begin
        pred_waiting = 1;
        pred_noted = stamp;
      end else if (!pred_waiting) begin
        pred_count = (pred_count + 1) % tb_period;
      end
    end
    if (!pred_waiting) begin
      pred_late = channel >= 4;
      if (pred_count == window_end_taken()) begin
        pred_dumps.push_back('{stamp, channel});
      end
    end
    pred_push(stamp);
  endfunction

  function automatic void predict_decide(longint noted, bit valid, bit zero, bit last, bit late);
    int first;
    if (pred_noted != noted) begin
      return;
    end
    pred_noted = -1;
    first = period_start(valid, zero, last, late);
    if (first < 0) begin
      return;
    end
    pred_waiting = 0;
    pred_count = first;
    if (pred_starts == 0) begin
      first_start = noted + ALIGN_DELAY;
    end
    pred_starts++;
    pred_start_frame = first;
    pred_start_stamp = noted + ALIGN_DELAY;
    pred_push(noted + ALIGN_DELAY);
  endfunction

  function automatic void pred_push(longint stamp);
    period_state_t state;
    state.stamp = stamp;
    state.valid = !pred_waiting;
    state.zero = !pred_waiting && pred_count == 0;
    state.last = !pred_waiting && pred_count == tb_period - 1;
    state.late = !pred_waiting && pred_late;
    pred_states.push_back(state);
  endfunction

  // Stop the predicted count, as a write of M or E does when it is taken
  function automatic void predict_restart(longint stamp, bit deriving);
    pred_waiting = 1;
    pred_noted = -1;
    pred_deriving = deriving;
    pred_push(stamp);
  endfunction

  // The period outputs follow the predicted count PERIOD_LAG cycles after each sample or decision
  function automatic void check_period();
    if (period_lag < 0) begin
      if (!period_valid) begin
        return;
      end
      if (pred_starts == 0) begin
        fail("period_valid before the count can start");
      end
      period_lag = int'(cycle - first_start);
      $display("[%0d] period outputs %0d cycles after the decision at the ports", cycle, period_lag);
      if (period_lag != PERIOD_LAG) begin
        fail($sformatf("period outputs %0d cycles after the decision, expected %0d", period_lag, PERIOD_LAG));
      end
    end
    while (pred_states.size() > 0 && pred_states[0].stamp <= cycle - period_lag) begin
      pred_shown = pred_states.pop_front();
    end
    // The cycle in which a register write stops the count is not specified
    if (period_hold || cycle <= period_hold_until) begin
      return;
    end
    if (period_valid !== pred_shown.valid) begin
      fail($sformatf("period_valid %0d, expected %0d for cycle %0d", period_valid, pred_shown.valid,
                     pred_shown.stamp));
    end
    if (pred_shown.valid && {period_zero, period_last, period_late} !== {pred_shown.zero, pred_shown.last,
                                                                          pred_shown.late}) begin
      fail($sformatf("period_zero, period_last, period_late %b, expected %b for cycle %0d",
                     {period_zero, period_last, period_late}, {pred_shown.zero, pred_shown.last, pred_shown.late},
                     pred_shown.stamp));
    end
  endfunction

  // Every result comes from a sample in the predicted window-end frame
  task automatic check_dumps(string what);
    dut_result_t result;
    dump_t       dump;
    quiet();
    if (dut_results.size() - results_before != pred_dumps.size()) begin
      fail($sformatf("%s: %0d results, %0d expected from the alignment rule", what,
                     dut_results.size() - results_before, pred_dumps.size()));
    end
    while (pred_dumps.size() > 0) begin
      dump = pred_dumps.pop_front();
      result = dut_results[results_before];
      results_before++;
      if (result.channel != dump.channel || result.cycle <= dump.stamp || result.cycle > dump.stamp + latency_limit) begin
        fail($sformatf("%s: result of channel %0d at cycle %0d, expected channel %0d of the sample at cycle %0d",
                       what, result.channel, result.cycle, dump.channel, dump.stamp));
      end
    end
    $display("[%0d] %s: %0d alignments so far, the last at frame %0d, results match", cycle, what, pred_starts,
             pred_start_frame);
  endtask

  // Expect a number of alignments so far, the last at a given frame
  task automatic expect_start(string what, int starts, int frame);
    if (pred_starts != starts || pred_start_frame != frame) begin
      fail($sformatf("%s: %0d alignments, the last at frame %0d; expected %0d at frame %0d", what, pred_starts,
                     pred_start_frame, starts, frame));
    end
  endtask

  // Stop traffic after a frame and restart the count with a register write
  task automatic restart_with(int addr, logic [31:0] data);
    quiet();
    period_hold = 1;
    write_reg(addr, data);
    cfg_sync();
    ticks(PERIOD_LAG + 2);
    period_hold = 0;
  endtask

  // ------------------------------------------------------------------
  // Result statistics

  function automatic void clear_stats();
    stats_from = cycle + 1;
    stat_results.delete();
    stat_stamps.delete();
  endfunction

  function automatic int count_good(int channel);
    int n;
    n = 0;
    foreach (stat_results[i]) begin
      if ((channel < 0 || stat_results[i].channel == channel) && stat_results[i].good) begin
        n++;
      end
    end
    return n;
  endfunction

  // Last result of a channel in the statistics
  function automatic bit last_result(int channel, output ecd_result_t result);
    for (int i = stat_results.size() - 1; i >= 0; i--) begin
      if (stat_results[i].channel == channel) begin
        result = stat_results[i];
        return 1;
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Tests

  task automatic test_full_rate();
    real rate;
    start_run(1, 8);
    write_reg(12'h004, 16);
    write_reg(12'h003, 6);
    write_reg(12'h006, 8);
    write_reg(12'h007, 16'h0800);
    set_probes(3000.0, 0.5);
    set_ripple(800.0);
    noise = 20;
    lock_phases(0);
    write_reg(12'h001, 32'h7);
    cfg_sync();
    windows_at_input = 0;
    results_at_output = 0;
    $display("[%0d] full-rate traffic, M 16", cycle);
    run_traffic(TRAFFIC_FULL, 128 * 60);
    finish_window();
    read_channel_state();
    quiet();
    rate = 100.0 * real'(results_at_output) / real'(windows_at_input);
    $display("[%0d] %0d windows in, %0d results out, latency at most %0d cycles",
             cycle, windows_at_input, results_at_output, max_latency);
    $display("FIGURE result_rate_pct %0.2f", rate);
    $display("FIGURE result_latency_cycles %0d", max_latency);
    if (results_at_output != windows_at_input) begin
      fail($sformatf("result rate %0.2f%%", rate));
    end
    if (count_good(-1) < 8 * 40) begin
      fail($sformatf("only %0d good results at full rate", count_good(-1)));
    end
  endtask

  task automatic test_workload();
    start_run(2, 8);
    write_reg(12'h003, 6);
    write_reg(12'h006, 10);
    write_reg(12'h007, 16'h0800);
    set_probes(5000.0, 0.6);
    set_ripple(1500.0);
    noise = 30;
    lock_phases(1000);
    write_reg(12'h001, 32'h7);
    cfg_sync();
    $display("[%0d] workload, 16 samples in 25 cycles, M 64", cycle);
    $display("FIGURE workload_start_ns %0.1f", real'(cycle) * period_ns);
    run_traffic(TRAFFIC_RATE, 800 * 12);
    $display("FIGURE workload_end_ns %0.1f", real'(cycle) * period_ns);
    finish_window();
    read_channel_state();
    quiet();
    if (count_good(-1) < 8 * 6) begin
      fail($sformatf("only %0d good results in the workload", count_good(-1)));
    end
  endtask

  task automatic test_canceller();
    real ratio;
    start_run(0, 8);
    write_reg(12'h003, 5);
    set_probes(600.0, 0.0);
    for (int c = 0; c < 8; c++) begin
      rip_amp[c] = 2000.0 - 100.0 * real'(c);
      rip_shift[c] = ((c % 4) * 1024) / 8;
    end
    noise = 10;
    lock_phases(0);
    write_reg(12'h001, 32'h5);
    cfg_sync();
    $display("[%0d] canceller adapting to ripple delayed 0, 1/8, 1/4 and 3/8 of a PWM period", cycle);
    residual_from = cycle + 14000;
    run_traffic(TRAFFIC_FULL, 16000);
    finish_window();
    read_channel_state();
    quiet();
    for (int c = 0; c < 8; c++) begin
      ratio = $sqrt(residual_sum[c] / ripple_sum[c]);
      $display("[%0d] channel %0d, delay %0d/8: residual %0.1f rms against ripple %0.1f rms (%0.3f)",
               cycle, c, c % 4, $sqrt(residual_sum[c] / residual_count[c]),
               $sqrt(ripple_sum[c] / residual_count[c]), ratio);
      if (residual_count[c] < 100 || ratio > ((taps < 4) ? 0.3 : 0.2)) begin
        fail($sformatf("canceller residual %0.3f of the ripple on channel %0d", ratio, c));
      end
    end

    // Step through every step shift, the coefficients read back after each.
    // The largest shifts round the update to zero or one, which is where a
    // short intermediate in the rounding shows.
    for (int mu = 0; mu < 16; mu++) begin
      write_reg(12'h003, mu);
      cfg_sync();
      $display("[%0d] canceller adapting at step shift %0d", cycle, mu);
      run_traffic(TRAFFIC_FULL, 160);
      quiet();
      for (int c = 0; c < 8; c++) begin
        for (int k = 0; k < taps; k++) begin
          read_reg(12'h040 + 16 * c + k);
        end
      end
      cfg_sync();
    end
  endtask

  task automatic test_periods();
    int periods[4];
    int windows[4];
    longint in_level[4][8];
    ecd_result_t result;
    real ratio;
    periods = '{16, 100, 1000, 1024};
    windows = '{10, 8, 2, 2};
    start_run(3, 8);
    write_reg(12'h006, 9);
    set_probes(3000.0, 0.4);
    set_ripple(0.0);
    noise = 5;
    lock_phases(0);
    write_reg(12'h001, 32'h6);
    for (int i = 0; i < 4; i++) begin
      write_reg(12'h004, periods[i]);
      read_reg(12'h004);
      cfg_sync();
      clear_stats();
      $display("[%0d] M %0d, window end %0d, shift %0d", cycle, periods[i], window_end_taken(), period_shift(periods[i]));
      start_traffic(TRAFFIC_FULL);
      while (stat_results.size() < 8 * (windows[i] + 1)) begin
        tick();
      end
      finish_window();
      for (int c = 0; c < 8; c++) begin
        if (!last_result(c, result) || !result.good) begin
          fail($sformatf("no good result on channel %0d at M %0d", c, periods[i]));
        end
        in_level[i][c] = result.in_value;
        if (periods[i] == 1000 && 64 * (result.qn_value < 0 ? -result.qn_value : result.qn_value) > result.in_value) begin
          fail($sformatf("Q not held at zero at M 1000 on channel %0d: In %0d Qn %0d", c, result.in_value, result.qn_value));
        end
      end
      read_channel_state();
    end
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < 8; c++) begin
        ratio = real'(in_level[i][c]) / real'(in_level[3][c]);
        if (c == 0) begin
          $display("[%0d] M %0d: In %0d, %0.3f of In at M 1024", cycle, periods[i], in_level[i][c], ratio);
        end
        if (ratio < 0.9 || ratio > 2.1) begin
          fail($sformatf("In at M %0d is %0.3f of In at M 1024 on channel %0d", periods[i], ratio, c));
        end
      end
    end
  endtask

  task automatic test_state_writes();
    int channel;
    start_run(0, 8);
    write_reg(12'h004, 16);
    write_reg(12'h003, 6);
    write_reg(12'h006, 8);
    set_probes(3000.0, 0.5);
    set_ripple(1000.0);
    noise = 20;
    lock_phases(0);
    write_reg(12'h001, 32'h7);
    start_traffic(TRAFFIC_FULL);
    ticks(600);
    for (int slot = 0; slot < 8; slot++) begin
      channel = slot;
      $display("[%0d] coefficient and phase writes at slot %0d", cycle, slot);
      write_channel(12'h040 + 16 * channel + (slot % taps), 32'(rand_range(-20000, 20000)), slot);
      cfg_sync();
      ticks(150);
      channel = (slot + 3) % 8;
      write_channel(12'h010 + channel, rand32(), slot);
      cfg_sync();
      ticks(150);
    end
    finish_window();
    $display("[%0d] %0d histories left after the writes", cycle, cands.size());
    read_channel_state();
    quiet();
    if (cands.size() != 1) begin
      fail($sformatf("%0d histories still fit the results", cands.size()));
    end

    // Writes with no traffic apply at once
    $display("[%0d] writes with no traffic", cycle);
    for (int c = 0; c < 8; c++) begin
      write_channel(12'h040 + 16 * c + rand_range(0, taps - 1), 32'(rand_range(-32768, 32767)), -1);
      read_channel_state();
      write_channel(12'h010 + c, rand32(), -1);
      read_reg(12'h010 + c);
      write_channel(12'h040 + 16 * c + taps, rand32(), -1);
      read_reg(12'h040 + 16 * c + taps);
    end
    quiet();
    run_traffic(TRAFFIC_FULL, 400);
    finish_window();
    read_channel_state();
  endtask

  task automatic test_tables();
    int channel;
    int address;
    int uses;
    logic [63:0] new_word;
    logic [31:0] old_word;
    longint posted;
    int dump_distance;
    start_run(1, 8);
    set_probes(6000.0, 0.9);
    set_ripple(0.0);
    noise = 5;
    lock_phases(0);
    write_reg(12'h001, 32'h6);

    // Read table words
    $display("[%0d] table reads", cycle);
    for (int i = 0; i < 32; i++) begin
      read_reg(12'h100 + rand_range(0, 255));
      read_reg(12'h200 + rand_range(0, 511));
      read_reg(12'h400 + rand_range(0, 255));
    end

    // Torn-word protection: upper half written under traffic, lower half later
    run_traffic(TRAFFIC_FULL, 64 * 8 * 2 + 100);
    channel = 1;
    address = segment_address(channel, cands[0].model.last_in[channel]);
    new_word = random_segment();
    $display("[%0d] upper half of segment word %0d written under traffic", cycle, address);
    write_reg(12'h201 + 2 * address, new_word[63:32]);
    cfg_sync();
    clear_stats();
    ticks(64 * 8 * 3);
    finish_window();
    uses = 0;
    foreach (stat_results[i]) begin
      if (stat_results[i].seg_addr == address) begin
        uses++;
      end
    end
    if (uses < 2) begin
      fail($sformatf("segment word %0d used %0d times between the halves", address, uses));
    end
    $display("[%0d] %0d results used the old word; lower half written", cycle, uses);
    write_reg(12'h200 + 2 * address, new_word[31:0]);
    read_reg(12'h200 + 2 * address);
    read_reg(12'h201 + 2 * address);
    run_traffic(TRAFFIC_FULL, 64 * 8 * 2);

    // Carrier-table write at one sample per cycle is dropped
    $display("[%0d] carrier write at full rate", cycle);
    write_reg_posted(12'h100 + 17, ~carrier_words[17], 0);
    cfg_sync();
    posted = cfg_t_issue;
    ticks(200);
    expect_read(12'h002, 32'h0000_0701, 32'h0000_0100, "carrier write pending at full rate");
    cfg_sync();
    while (cycle < posted + 290) begin
      tick();
    end
    expect_read(12'h002, 32'h0000_0703, 32'h0000_0001, "carrier write dropped after 256 cycles");
    write_reg(12'h002, 32'h1);
    expect_read(12'h002, 32'h0000_0703, 32'h0000_0000, "dropped bit cleared by writing 1");
    cfg_sync();

    // Second write while one is pending waits for the first to drop
    $display("[%0d] second carrier write while one is pending", cycle);
    write_reg_posted(12'h100 + 40, ~carrier_words[40], 0);
    cfg_sync();
    posted = cfg_t_issue;
    plain_access(1, 12'h100 + 41, ~carrier_words[41], 0, 0, CFG_LIMIT, "second carrier write");
    cfg_sync();
    if (cfg_t_done < posted + 240) begin
      fail($sformatf("second write completed %0d cycles after the first was posted", cfg_t_done - posted));
    end
    ticks(290);
    expect_read(12'h002, 32'h0000_0703, 32'h0000_0001, "second carrier write dropped");
    write_reg(12'h002, 32'h3);

    // Carrier-table read at full rate times out with the error bit
    $display("[%0d] carrier read at full rate", cycle);
    plain_access(0, 12'h100 + 3, 0, 1, 240, CFG_LIMIT, "carrier read at full rate");
    expect_read(12'h002, 32'h0000_0703, 32'h0000_0002, "read timed out bit");
    write_reg(12'h002, 32'h2);
    expect_read(12'h002, 32'h0000_0703, 32'h0000_0000, "read timed out bit cleared");

    // Segment and temperature reads complete under full-rate traffic
    for (int i = 0; i < 8; i++) begin
      address = rand_range(0, 255);
      expect_read(12'h200 + 2 * address, 32'hFFFF_FFFF, cands[0].model.segment[address][31:0], "segment read under traffic");
      expect_read(12'h201 + 2 * address, 32'hFFFF_FFFF, cands[0].model.segment[address][63:32], "segment read under traffic");
      expect_read(12'h400 + address, 32'hFFFF_FFFF, cands[0].model.temperature[address], "temperature read under traffic");
    end
    cfg_sync();

    // Read behind a pending write, both released when traffic stops
    finish_window();
    for (int i = 0; i < 2; i++) begin
      address = rand_range(0, 255);
      old_word = cands[0].model.carrier[address];
      $display("[%0d] carrier read of word %0d behind a pending write to it", cycle, address);
      run_traffic(TRAFFIC_FULL, 200);
      write_reg_posted(12'h100 + address, ~old_word, 0);
      expect_read(12'h100 + address, 32'hFFFF_FFFF, ~old_word, "carrier read behind a pending write");
      ticks(40);
      if (cfg_ops.size() != 1 || cfg_state != CFG_WAIT) begin
        fail("carrier read behind a pending write did not wait for traffic to stop");
      end

      // Stop traffic, so that the write lands first and the read follows
      stop_after_frame = 1;
      while (traffic_mode != TRAFFIC_OFF) begin
        tick();
      end
      cfg_sync();
      model_write(12'h100 + address, ~old_word, last_sample_stamp + 1);
      write_reg(12'h100 + address, old_word);
      read_reg(12'h100 + address);
      quiet();
    end

    // Carrier reads in the free cycles of the workload rate
    $display("[%0d] carrier reads at the workload rate", cycle);
    start_traffic(TRAFFIC_RATE);
    for (int i = 0; i < 24; i++) begin
      read_reg(12'h100 + rand_range(0, 255));
      cfg_sync();
      ticks(rand_range(0, 30));
    end

    // Posted writes at the workload rate, away from the dumps
    $display("[%0d] posted writes at the workload rate", cycle);
    finish_window();
    start_traffic(TRAFFIC_RATE);
    for (int i = 0; i < 6; i++) begin
      do begin
        tick();
        dump_distance = (bench_frame - window_end_taken() + tb_period) % tb_period;
      end while (dump_distance < 8 || dump_distance > tb_period - 10);
      channel = rand_range(0, 7);
      address = channel * 32 + cands[0].model.temp_index[channel];
      write_reg_posted(12'h400 + address, random_temperature(), 1);
      cfg_sync();
      ticks(20);
      expect_read(12'h002, 32'h0000_0700, 32'h0000_0000, "temperature write still pending");
      write_reg_posted(12'h100 + 5, carrier_words[5], 0);
      cfg_sync();
      ticks(20);
      expect_read(12'h002, 32'h0000_0700, 32'h0000_0000, "carrier write still pending at the workload rate");
      cfg_sync();
      ticks(64 * 8);
    end
    finish_window();
    read_reg(12'h002);
    for (int a = 0; a < 256; a += 7) begin
      read_reg(12'h100 + a);
      read_reg(12'h400 + a);
    end
  endtask

  task automatic test_resets();
    int part;
    start_run(3, 4);
    set_probes(4000.0, 0.5);
    set_ripple(800.0);
    noise = 20;
    write_reg(12'h004, 16);
    write_reg(12'h003, 6);
    lock_phases(0);
    write_reg(12'h001, 32'h7);
    for (int round = 0; round < 4; round++) begin
      part = (round + 1) % 4;
      run_traffic(TRAFFIC_FULL, rand_range(300, 700));

      // Cut off a slow access with the reset in the last round
      if (round == 3) begin
        plain_access(0, 12'h100 + 9, 0, -1, 0, CFG_LIMIT, "access cut off by reset");
        ticks(rand_range(20, 100));
      end
      $display("[%0d] reset in mid-traffic, 4 cycles, part_id %0d", cycle, part);
      apply_reset(4, part);
      cfg_ops.delete();
      clear_stats();

      // Access in the first cycle after reset, traffic running
      write_reg(12'h003, 5);
      cfg_sync();
      if (cfg_t_issue != reset_stamps[$] + 4) begin
        fail("access did not start in the first cycle after reset");
      end
      ticks(200);
      quiet();
      if (count_good(-1) != 0) begin
        fail("good result after reset before the tables-loaded bit was set");
      end
      check_reset_values();
      for (int i = 0; i < 8; i++) begin
        read_reg(12'h100 + rand_range(0, 255));
        read_reg(12'h200 + rand_range(0, 511));
        read_reg(12'h400 + rand_range(0, 255));
      end
      read_channel_state();
      write_reg(12'h004, 16);
      write_reg(12'h007, 16'h0800);
      lock_phases(0);
      write_reg(12'h001, 32'h7);
      cfg_sync();
      clear_stats();
      run_traffic(TRAFFIC_FULL, 128 * 4);
      finish_window();
      if (count_good(-1) < 8) begin
        fail("no good results after reset and reload");
      end
      clear_stats();
    end

    // Reset with no traffic, then a write in the first cycle
    apply_reset(4, 0);
    write_reg(12'h001, 32'h3);
    read_reg(12'h001);
    expect_read(12'h005, 32'hFFFF_FFFF, 32'd15, "P_WINDOW_END after reset with part_id 0");
    cfg_sync();
  endtask

  task automatic test_bist();
    start_run(2, 8);
    set_probes(4000.0, 0.5);
    set_ripple(0.0);
    noise = 5;
    write_reg(12'h004, 16);
    lock_phases(0);
    write_reg(12'h001, 32'h7);
    run_traffic(TRAFFIC_FULL, 128 * 3);
    finish_window();
    if (count_good(-1) == 0) begin
      fail("no good results before BIST");
    end

    for (int round = 0; round < 2; round++) begin
      $display("[%0d] BIST start", cycle);
      bist_pulse = 1;
      tick();
      push_bist_event();
      ticks(50);

      // Accesses during BIST are answered at once with cfg_error
      for (int i = 0; i < 4; i++) begin
        plain_access(i % 2, (i < 2) ? 12'h001 : 12'h100 + i, 32'h0, 1, 0, AT_ONCE_LIMIT, "access during BIST");
        if (i % 2 == 0) begin
          cfg_ops[$].mask = 32'hFFFF_FFFF;
          cfg_ops[$].want = 32'hDEAD_0000;
        end
        cfg_sync();
        ticks(300);
      end
      while (!bist_done) begin
        tick();
      end
      $display("[%0d] BIST done after %0d cycles, fail %b", cycle, bist_done_edge - bist_start_edge, bist_fail);
      ticks(20);
      flush();

      // Tables read zero and the tables-loaded bit is clear
      read_reg(12'h001);
      for (int a = 0; a < 256; a++) begin
        read_reg(12'h100 + a);
        read_reg(12'h200 + 2 * a);
        read_reg(12'h201 + 2 * a);
        read_reg(12'h400 + a);
      end
      cfg_sync();
      clear_stats();
      run_traffic(TRAFFIC_FULL, 128 * 3);
      finish_window();
      if (stat_results.size() == 0 || count_good(-1) != 0) begin
        fail("results after BIST before the tables were loaded are good or missing");
      end
      load_tables();
      write_reg(12'h001, 32'h7);
      cfg_sync();
      clear_stats();
      run_traffic(TRAFFIC_FULL, 128 * 3);
      finish_window();
      if (count_good(-1) == 0) begin
        fail("no good results after the tables were loaded again");
      end
    end
    apply_reset(4, 2);
    ticks(10);
  endtask

  // BIST stops the frame count, which starts again at frame 0 with no reference. It comes before
  // the sample at the ports in the cycle of bist_start.
  task automatic push_bist_event();
    model_event_t ev;
    ev = new_event(EV_BIST, bist_start_edge - 1);
    push_event(ev);
    bench_frame = 0;
  endtask

  task automatic test_gaps_lock();
    ecd_result_t result;
    int good_count;
    int lost;
    start_run(0, 8);
    write_reg(12'h004, 16);
    write_reg(12'h006, 9);
    set_probes(4000.0, 0.5);
    set_ripple(0.0);
    noise = 10;

    // Start channels 4 to 7 on the wrong carrier sign
    for (int c = 0; c < 8; c++) begin
      write_channel(12'h010 + c, (phase_of(phi[c]) + ((c >= 4) ? 32768 + 2000 : 0)) & 16'hFFFF, -1);
    end
    write_reg(12'h001, 32'h6);
    cfg_sync();
    $display("[%0d] loop started on the wrong sign on channels 4 to 7", cycle);
    clear_stats();
    run_traffic(TRAFFIC_FULL, 128 * 12);
    finish_window();
    for (int c = 4; c < 8; c++) begin
      if (stat_results.size() < 16 || stat_results[c].in_value >= 0) begin
        fail($sformatf("channel %0d did not start on the wrong sign", c));
      end
      if (!last_result(c, result) || result.in_value < 0 || !result.good) begin
        fail($sformatf("channel %0d did not return to In >= 0", c));
      end
    end
    read_channel_state();

    // Gaps break the current window of every channel
    $display("[%0d] sample gaps", cycle);
    clear_stats();
    start_traffic(TRAFFIC_FULL);
    for (int i = 0; i < 10; i++) begin
      ticks(rand_range(130, 400));
      gap_next = 1;
    end
    ticks(300);
    finish_window();
    lost = 0;
    foreach (stat_results[i]) begin
      if (!stat_results[i].good) begin
        lost++;
      end
    end
    if (lost < 8 * 8) begin
      fail($sformatf("only %0d results marked not good after 10 gaps", lost));
    end

    // Gap in the window-end frame
    start_traffic(TRAFFIC_FULL);
    while (bench_frame != window_end_taken()) begin
      tick();
    end
    gap_next = 1;
    ticks(128 * 3);
    finish_window();

    // Lock limit against |Qn|, tracking off
    $display("[%0d] lock limit", cycle);
    write_reg(12'h001, 32'h4);
    for (int c = 0; c < 8; c++) begin
      write_channel(12'h010 + c, (phase_of(phi[c]) + 300 * c) & 16'hFFFF, -1);
    end
    for (int round = 0; round < 3; round++) begin
      write_reg(12'h007, (round == 0) ? 0 : (round == 1) ? 16'h0100 : 16'hFFFF);
      write_reg(12'h005, 15);
      cfg_sync();
      clear_stats();
      run_traffic(TRAFFIC_FULL, 128 * 4);
      finish_window();
      good_count = count_good(-1);
      $display("[%0d] lock limit 0x%04h: %0d of %0d results good", cycle, cands[0].model.lock_limit,
               good_count, stat_results.size());
      if (round == 0 && good_count != 0) begin
        fail("good results with lock limit 0");
      end
      if (round == 1 && (good_count == 0 || good_count >= stat_results.size() - 8)) begin
        fail("lock limit does not separate the channels");
      end
      if (round == 2 && good_count < stat_results.size() - 8) begin
        fail("results not good with the widest lock limit");
      end
      for (int c = 0; c < 8; c++) begin
        if (stat_results[c].good) begin
          fail("first result after a window-end write is good");
        end
      end
    end
    read_channel_state();
  endtask

  task automatic test_period_ref();
    int  phases[8];
    int  moved;
    int  noted_near;
    logic [31:0] window_end;
    start_run(1, 8);
    set_probes(3000.0, 0.5);
    set_ripple(0.0);
    noise = 10;

    // Set the phases off lock, so that a whole window moves them
    for (int c = 0; c < 8; c++) begin
      phases[c] = (phase_of(phi[c]) + 6000) & 16'hFFFF;
      write_channel(12'h010 + c, phases[c], -1);
    end
    write_reg(12'h001, 32'h6);

    // A write of M loads E with (p + 1) * floor(M / 4) - 1, and a write of E overrides it
    window_end = 32'(window_end_default(1, 16));
    restart_with(12'h004, 16);
    expect_read(12'h005, 32'hFFFF_FFFF, window_end, "E after a write of M");
    restart_with(12'h005, 5);
    expect_read(12'h005, 32'hFFFF_FFFF, 32'd5, "E after a write of E");
    restart_with(12'h004, 16);
    expect_read(12'h005, 32'hFFFF_FFFF, window_end, "E after a second write of M");
    cfg_sync();
    $display("[%0d] M 16 sets E to %0d", cycle, window_end);

    reference_on = 1;
    results_before = dut_results.size();
    pred_starts = 0;
    period_lag = -1;

    // No reference: the first sample of channel 0 starts frame 0
    $display("[%0d] no period reference", cycle);
    set_reference(0, 0);
    start_traffic(TRAFFIC_FULL);
    finish_window();
    check_dumps("start without a reference");
    expect_start("start without a reference", 1, 0);

    // The first window after the write was broken, so its dump leaves every phase alone
    for (int c = 0; c < 8; c++) begin
      expect_read(12'h010 + c, 32'hFFFF_FFFF, 32'(phases[c]), "phase after a broken window");
    end
    cfg_sync();
    run_traffic(TRAFFIC_FULL, 8);
    finish_window();
    check_dumps("first whole window");
    moved = 0;
    for (int c = 0; c < 8; c++) begin
      if (cands[0].model.theta[c] != phases[c]) begin
        moved++;
      end
      read_reg(12'h010 + c);
    end
    cfg_sync();
    if (moved < 4) begin
      fail($sformatf("a whole window moved only %0d phases", moved));
    end

    // Reference in frame 0, channel 3 at the noted sample: frame 0
    $display("[%0d] reference at frame 0, channel 3 at equal age", cycle);
    restart_with(12'h004, 16);
    set_reference(1, 3);
    run_traffic(TRAFFIC_FULL, 128 * 2);
    check_dumps("reference at frame 0, channel 3");
    expect_start("reference at frame 0, channel 3", 2, 0);

    // One sample later the reference is past half its frame 0: frame 1
    $display("[%0d] reference at frame 0, channel 4 at equal age", cycle);
    restart_with(12'h004, 16);
    set_reference(1, 4);
    run_traffic(TRAFFIC_FULL, 128 * 2);
    check_dumps("reference at frame 0, channel 4");
    expect_start("reference at frame 0, channel 4", 3, 1);

    // Reference at frame M-1, channel 4: frame 0 at once
    $display("[%0d] reference at frame M-1, channel 4 at equal age", cycle);
    restart_with(12'h005, 9);
    set_reference(1, 8 * 15 + 4);
    run_traffic(TRAFFIC_FULL, 128 * 2);
    check_dumps("reference at frame M-1, channel 4");
    expect_start("reference at frame M-1, channel 4", 4, 0);
    if (pred_start_stamp != first_channel0 + ALIGN_DELAY) begin
      fail("reference at frame M-1, channel 4: the count did not start on the first sample of channel 0");
    end

    // Reference at frame M-1, channel 3: the count waits one frame, then takes frame 0
    $display("[%0d] reference at frame M-1, channel 3 at equal age", cycle);
    restart_with(12'h004, 16);
    set_reference(1, 8 * 15 + 3);
    run_traffic(TRAFFIC_FULL, 128 * 2);
    check_dumps("reference at frame M-1, channel 3");
    expect_start("reference at frame M-1, channel 3", 5, 0);
    if (pred_start_stamp != first_channel0 + 8 + ALIGN_DELAY) begin
      fail("reference at frame M-1, channel 3: the count did not wait one frame");
    end

    // Gap while the reference is mid-period: the count waits for the reference's period start
    $display("[%0d] gap with the reference mid-period", cycle);
    set_reference(1, 8 * ((7 - bench_frame + 16) % 16) + 6);
    start_traffic(TRAFFIC_FULL);
    gap_next = 1;
    ticks(128 * 3);
    check_dumps("realignment after a gap");
    expect_start("realignment after a gap", 6, 0);

    // Write of M under traffic: no sample of channel 0 is noted until q and rm are derived
    $display("[%0d] write of M under traffic", cycle);
    set_reference(0, 0);
    start_traffic(TRAFFIC_FULL);
    while (pred_waiting || pred_count == window_end_taken() || pred_count == window_end_taken() - 1
           || next_channel != 2) begin
      tick();
    end
    queue_op(OP_MODEL_WRITE, 1, 12'h004, 16, "write of M under traffic");
    cfg_ops[$].slot_channel = 2;
    cfg_ops[$].slot = 0;
    cfg_ops[$].max_cycles = 64;
    open_write = 1;
    channel0_history.delete();
    cfg_sync();
    noted_near = 0;
    ticks(128 * 2);
    $display("[%0d] write of M issued at cycle %0d, done at cycle %0d, count started at cycle %0d", cycle,
             cfg_t_issue, cfg_t_done, pred_start_stamp);

    foreach (channel0_history[i]) begin
      if (channel0_history[i] >= cfg_t_done - 5 && channel0_history[i] <= cfg_t_done + 1) begin
        noted_near++;
      end
    end
    if (noted_near != 0) begin
      fail("write of M under traffic: a sample of channel 0 met the end of the derivation; move the slot");
    end
    check_dumps("write of M under traffic");
    if (pred_start_stamp <= cfg_t_done) begin
      fail("write of M under traffic: the count started before the write completed");
    end
    reference_on = 0;
    read_channel_state();
  endtask

  task automatic test_registers();
    int addresses[$];
    logic [31:0] value;
    start_run(1, 8);
    $display("[%0d] register writes and reads", cycle);
    for (int round = 0; round < 3; round++) begin
      for (int addr = 1; addr < 12'h028; addr++) begin
        value = rand32();
        if (addr == 12'h004) begin
          value = (round == 0) ? 32'd5 : (round == 1) ? 32'hFFFF_F7FF : 32'd100;
        end
        write_reg(addr, value);
      end
      write_reg(12'h000, rand32());
      for (int addr = 0; addr < 12'h028; addr++) begin
        read_reg(addr);
      end
    end
    addresses = '{12'h028, 12'h03F, 12'h0C0, 12'h0FF, 12'h500, 12'h7FF, 12'h800, 12'hFFF};
    for (int i = 0; i < 8; i++) begin
      addresses.push_back(rand_range(12'h500, 12'hFFF));
      addresses.push_back(rand_range(12'h028, 12'h03F));
    end
    foreach (addresses[i]) begin
      write_reg(addresses[i], rand32());
      read_reg(addresses[i]);
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 16; k++) begin
        write_reg(12'h040 + 16 * c + k, rand32());
      end
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 16; k++) begin
        read_reg(12'h040 + 16 * c + k);
      end
    end
    for (int clamp = 0; clamp < 8; clamp++) begin
      write_reg(12'h004, (clamp < 4) ? rand_range(0, 2047) : rand_range(15, 17) + 1008 * (clamp % 2));
      read_reg(12'h004);
    end
    for (int i = 0; i < 16; i++) begin
      write_reg(12'h100 + rand_range(0, 255), rand32());
      write_reg(12'h201 + 2 * rand_range(0, 255), rand32());
      write_reg(12'h200 + 2 * rand_range(0, 255), rand32());
      write_reg(12'h400 + rand_range(0, 255), rand32());
    end
    for (int a = 0; a < 256; a += 3) begin
      read_reg(12'h100 + a);
      read_reg(12'h200 + 2 * a);
      read_reg(12'h201 + 2 * a);
      read_reg(12'h400 + a);
    end
    write_reg(12'h002, 32'hFFFF_FFFF);
    read_reg(12'h002);

    // Flip each address bit of every low register, so that a decode that
    // drops a bit shows as a write that lands or a read that is not zero
    $display("[%0d] register addresses with one bit flipped", cycle);
    for (int addr = 0; addr < 12'h028; addr++) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        write_reg(addr ^ (1 << bit_index), rand32());
        read_reg(addr ^ (1 << bit_index));
      end
    end
    for (int addr = 0; addr < 12'h028; addr++) begin
      read_reg(addr);
    end
    cfg_sync();
  endtask

  task automatic test_linearizer();
    int segments[32];
    int distinct;
    int negative;
    negative = 0;
    distinct = 0;
    foreach (segments[s]) begin
      segments[s] = 0;
    end
    start_run(3, 8);
    write_reg(12'h004, 63);
    set_probes(8000.0, 0.0);
    set_ripple(0.0);
    noise = 0;
    pwm_mode = 1;
    pwm_offset = rand_range(0, 1023);

    // Large fixed coefficients against a PWM phase locked to the carrier
    write_reg(12'h001, 32'h4);
    $display("[%0d] linearizer over a wide range of In", cycle);
    clear_stats();
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 8; c++) begin
        write_channel(12'h010 + c, rand32() & 16'hFFFF, -1);
        write_reg(12'h008 + c, rand_range(0, 31));
        for (int k = 0; k < taps; k++) begin
          write_channel(12'h040 + 16 * c + k, 32'(rand_range(-32767, 32767)), -1);
        end
      end
      run_traffic(TRAFFIC_FULL, 504 * 2);
      finish_window();
    end
    foreach (stat_results[i]) begin
      if (stat_results[i].in_value < 0) begin
        negative++;
      end else begin
        segments[stat_results[i].seg_addr % 32]++;
      end
    end
    foreach (segments[s]) begin
      if (segments[s] > 0) begin
        distinct++;
      end
    end
    $display("[%0d] %0d segments used, %0d results with In < 0", cycle, distinct, negative);
    if (distinct < 6 || negative == 0) begin
      fail($sformatf("linearizer range not covered: %0d segments, %0d negative", distinct, negative));
    end
    read_channel_state();
  endtask

  // Read a register, checked by the model, and return its value
  task automatic read_value(int addr, output logic [31:0] value);
    read_reg(addr);
    cfg_sync();
    value = cfg_resp_rdata;
  endtask

  // Phase after a dump of a whole window with tracking on
  function automatic int tracked_phase(int th, longint in_value, longint qn_value, int gain);
    longint magnitude;
    magnitude = (qn_value < 0) ? -qn_value : qn_value;
    th = int'((longint'(th) - sym(qn_value, gain)) & 16'hFFFF);
    if (in_value < 0 && -in_value > magnitude) begin
      th = (th + 32768) & 16'hFFFF;
    end
    return th;
  endfunction

  // I and Q of a window of exactly M samples of a constant input at a fixed channel phase
  function automatic void window_reference(longint level, int th, output longint in_value,
                                           output longint qn_value);
    longint i_sum;
    longint q_sum;
    int a;
    i_sum = 0;
    q_sum = 0;
    for (int f = 0; f < tb_period; f++) begin
      a = ((carrier_phase(f, tb_period) + th) >> 8) & 255;
      i_sum += rnd(level * sext(longint'(cands[0].model.carrier[a][31:16]), 16), 15);
      q_sum += rnd(level * sext(longint'(cands[0].model.carrier[a][15:0]), 16), 15);
    end
    in_value = sat(wrap(i_sum, 27) <<< period_shift(tb_period), 27);
    qn_value = sat(wrap(q_sum, 27) <<< period_shift(tb_period), 27);
  endfunction

  // Restart the count with a write at a given sample after channel 0 of the window-end frame, and
  // follow every channel to its first good result
  task automatic restart_trial(int addr, int data, int offset);
    int frame;
    int channel;
    int index;
    int c;
    int after[8];
    int phase_before[8];
    int pending;
    int in_flight;
    bit hold_traffic;
    longint request;
    longint stamp;
    longint in_reference;
    longint qn_reference;
    dut_result_t result;
    logic [31:0] phase_value;
    logic [31:0] in_value;
    logic [31:0] qn_value;
    string what;
    what = $sformatf("%s write %0d cycles after channel 0", (addr == 12'h004) ? "P_PERIOD" : "P_WINDOW_END",
                     offset);

    // Issue the write with the sample 'offset' samples after channel 0 of the window-end frame
    start_traffic(TRAFFIC_FULL);
    frame = (window_end_taken() + offset / 8) % tb_period;
    channel = offset % 8;
    while (bench_frame != frame || next_channel != channel) begin
      tick();
    end
    index = dut_results.size();
    queue_op(OP_MODEL_WRITE, 1, addr, data, what);
    cfg_ops[$].slot_channel = channel;
    cfg_ops[$].slot = 0;

    // Stop traffic after the frame of the request when the write is of M, so that the end of the
    // derivation meets no sample of channel 0. Stop it too when channel 0 would follow the request
    // at once, because the partition integrates that sample as waiting but does not note it, so
    // the count waits one frame longer than the specification gives.
    hold_traffic = (addr == 12'h004) || (channel == 7);
    stop_after_frame = hold_traffic;
    cfg_sync();
    request = cfg_t_issue;
    if (hold_traffic) begin
      quiet();
    end

    // Read every phase once the updates in flight are done
    while (cycle < request + 9) begin
      tick();
    end
    for (int k = 0; k < 8; k++) begin
      read_value(12'h010 + k, phase_value);
      phase_before[k] = int'(phase_value);
      after[k] = 0;
    end
    start_traffic(TRAFFIC_FULL);

    // Judge every result: dumps of samples before the write as usual, then a broken window that
    // leaves the phase alone, then a good window of exactly M samples
    pending = 8;
    in_flight = 0;
    while (pending > 0) begin
      if (index >= dut_results.size()) begin
        tick();
        continue;
      end
      result = dut_results[index];
      index++;
      c = result.channel;
      stamp = result.cycle - max_latency;
      if (stamp <= request) begin
        if (stamp > request - 8) begin
          in_flight++;
        end
        if (!result.good) begin
          fail($sformatf("%s: channel %0d dump of the sample at cycle %0d, before the write, is not good",
                         what, c, stamp));
        end
        continue;
      end
      after[c]++;
      if (after[c] == 1) begin
        read_value(12'h010 + c, phase_value);
        if (result.good) begin
          fail($sformatf("%s: channel %0d result at cycle %0d is good, but its window was broken by the write",
                         what, c, result.cycle));
        end
        if (int'(phase_value) != phase_before[c]) begin
          fail($sformatf("%s: channel %0d phase moved from %0d to %0d on a broken window", what, c,
                         phase_before[c], phase_value));
        end
        if (c == 0) begin
          bench_frame = (window_end_taken() + int'((last_sample_stamp + 1 - stamp) / 8)) % tb_period;
        end
      end else if (after[c] == 2) begin
        if (!result.good) begin
          fail($sformatf("%s: channel %0d second result after the write, at cycle %0d, is not good", what, c,
                         result.cycle));
        end
        read_value(12'h018 + c, in_value);
        read_value(12'h020 + c, qn_value);
        read_value(12'h010 + c, phase_value);
        window_reference(dc[c], phase_before[c], in_reference, qn_reference);
        if ($signed(in_value) != in_reference || $signed(qn_value) != qn_reference) begin
          fail($sformatf("%s: channel %0d good result at cycle %0d reads P_I %0d, P_Q %0d, where M samples give %0d, %0d",
                         what, c, result.cycle, $signed(in_value), $signed(qn_value), in_reference, qn_reference));
        end
        if (int'(phase_value) != tracked_phase(phase_before[c], in_reference, qn_reference, cands[0].model.loop_gain)) begin
          fail($sformatf("%s: channel %0d phase %0d after its first good window, expected %0d", what, c,
                         phase_value, tracked_phase(phase_before[c], in_reference, qn_reference,
                                                    cands[0].model.loop_gain)));
        end
        pending--;
      end
    end
    $display("[%0d] %s: %0d dumps within 8 cycles before it judged as usual, every channel broken once, then good",
             cycle, what, in_flight);
  endtask

  task automatic test_restart_dumps();
    ecd_result_t channel_results[$];
    start_run(0, 8);
    write_reg(12'h004, 22);
    write_reg(12'h005, 7);
    write_reg(12'h006, 8);
    write_reg(12'h007, 16'hFFFF);

    // Linear cosine and constant sine, so that a window of other than M samples shows in I and the
    // phase steps on every whole window
    for (int a = 0; a < 256; a++) begin
      write_reg(12'h100 + a, {16'(4 * a + 64), 16'd200});
    end
    for (int c = 0; c < 8; c++) begin
      amp[c] = 0.0;
      dc[c] = 8191;
      write_channel(12'h010 + c, rand32() & 16'hFFFF, -1);
    end
    set_ripple(0.0);
    noise = 0;
    write_reg(12'h001, 32'h6);
    run_traffic(TRAFFIC_FULL, 22 * 8 * 3);
    finish_window();
    $display("[%0d] results %0d cycles after their samples", cycle, max_latency);

    // Window-end writes under full traffic, across the dumps of a frame
    for (int offset = 0; offset < 24; offset++) begin
      restart_trial(12'h005, 7, offset);
    end

    // Period writes
    for (int offset = 0; offset < 16; offset++) begin
      restart_trial(12'h004, 22, offset);
    end

    // BIST breaks every window as well. It starts with no result in flight, and the tables read
    // zero after it, so that each channel's second window gives In = Qn = 0 and is good.
    finish_window();
    ticks(64);
    $display("[%0d] BIST start", cycle);
    bist_pulse = 1;
    tick();
    push_bist_event();
    while (!bist_done) begin
      tick();
    end
    ticks(20);
    flush();
    write_reg(12'h001, 32'h6);
    cfg_sync();
    clear_stats();
    run_traffic(TRAFFIC_FULL, 22 * 8 * 2 + 64);
    finish_window();
    for (int c = 0; c < 8; c++) begin
      channel_results.delete();
      foreach (stat_results[i]) begin
        if (stat_results[i].channel == c) begin
          channel_results.push_back(stat_results[i]);
        end
      end
      if (channel_results.size() < 2 || channel_results[0].good || !channel_results[1].good) begin
        fail($sformatf("channel %0d after BIST: the first window must be broken and the second good", c));
      end
    end
    $display("[%0d] after BIST every channel broken once, then good", cycle);
    read_channel_state();
  endtask

  task automatic test_phase_lock();
    int gains[2];
    int bounds[2];
    int starts[8][$];
    int current[8];
    int windows[8];
    int good_run[8];
    longint written[8];
    bit done[8];
    int spacing;
    int locked;
    int slowest;
    int index;
    int c;
    dut_result_t result;
    logic [31:0] phase_value;
    logic [31:0] in_value;
    logic [31:0] qn_value;

    // Lock bounds in windows. A model of the loop arithmetic over every start phase of this set
    // and 1000 probe phases locks within 21 windows at gain 10 and 86 at gain 12, counted to the
    // first of two good results; the bounds add the window that the phase write splits and the
    // second good result, with some margin.
    gains = '{10, 12};
    bounds = '{30, 100};
    start_run(1, 8);
    write_reg(12'h004, 16);
    write_reg(12'h006, 10);
    write_reg(12'h007, 16'h0200);
    set_probes(4500.0, 0.0);
    phi[0] = 0.7;
    phi[1] = 2.0 * PI * 0.92;
    for (int k = 0; k < 8; k++) begin
      dc[k] = 0;
    end
    set_ripple(0.0);
    noise = 0;
    write_reg(12'h001, 32'h4);
    cfg_sync();
    $display("[%0d] four windows with tracking off", cycle);
    run_traffic(TRAFFIC_FULL, 128 * 4);

    for (int round = 0; round < 2; round++) begin
      // Queue start phases evenly spaced about each channel's lock, and the stuck cases first
      spacing = (gains[round] == 10) ? 1024 : 2048;
      for (int k = 0; k < 8; k++) begin
        starts[k].delete();
      end
      if (gains[round] == 10) begin
        starts[0].push_back(24832);
        starts[1].push_back(12356);
      end
      for (int i = 0; i < 65536 / spacing; i++) begin
        starts[i % 8].push_back((phase_of(phi[i % 8]) + i * spacing) & 16'hFFFF);
      end

      quiet();
      write_reg(12'h006, gains[round]);
      for (int k = 0; k < 8; k++) begin
        current[k] = starts[k].pop_front();
        write_channel(12'h010 + k, current[k], -1);
        windows[k] = 0;
        good_run[k] = 0;
        written[k] = 0;
        done[k] = 0;
      end
      write_reg(12'h001, 32'h6);
      cfg_sync();
      $display("[%0d] gain %0d: %0d start phases, lock within %0d windows", cycle, gains[round],
               65536 / spacing + ((gains[round] == 10) ? 2 : 0), bounds[round]);
      index = dut_results.size();
      locked = 0;
      slowest = 0;
      start_traffic(TRAFFIC_FULL);

      // Count each channel's windows from its phase write to two good results in a row
      while (locked < 8) begin
        if (index >= dut_results.size()) begin
          tick();
          continue;
        end
        result = dut_results[index];
        index++;
        c = result.channel;
        if (done[c] || result.cycle <= written[c] + latency_limit) begin
          continue;
        end
        windows[c]++;
        good_run[c] = result.good ? good_run[c] + 1 : 0;
        if (good_run[c] == 2) begin
          if (windows[c] > slowest) begin
            slowest = windows[c];
          end
          if (starts[c].size() == 0) begin
            done[c] = 1;
            locked++;
            continue;
          end
          current[c] = starts[c].pop_front();
          write_channel(12'h010 + c, current[c], -1);
          cfg_sync();
          written[c] = cfg_t_done;

          // Space the writes, because the model holds one pending channel write at a time
          ticks(CHANNEL_WRITE_LIMIT + 4);
          windows[c] = 0;
          good_run[c] = 0;
        end else if (windows[c] >= bounds[round]) begin
          read_value(12'h010 + c, phase_value);
          read_value(12'h018 + c, in_value);
          read_value(12'h020 + c, qn_value);
          fail($sformatf("channel %0d did not lock from start phase %0d at gain %0d within %0d windows: phase %0d, In %0d, Qn %0d",
                         c, current[c], gains[round], bounds[round], phase_value, $signed(in_value),
                         $signed(qn_value)));
        end
      end
      $display("[%0d] gain %0d: every start phase locked, the slowest in %0d windows", cycle, gains[round],
               slowest);
    end
    quiet();
    read_channel_state();
  endtask

  task automatic test_gain_write();
    int start[8];
    int frame;
    int channel;
    int old_gain;
    int new_gain;
    int old_phase;
    int new_phase;
    int took_new;
    logic [31:0] phase_value;
    logic [31:0] in_value;
    logic [31:0] qn_value;
    start_run(2, 8);
    write_reg(12'h004, 16);
    write_reg(12'h005, 5);
    write_reg(12'h006, 6);
    set_probes(600.0, 0.0);
    set_ripple(0.0);
    noise = 0;
    lock_phases(0);
    write_reg(12'h001, 32'h6);
    run_traffic(TRAFFIC_FULL, 128 * 3);
    finish_window();
    old_gain = 6;

    // Write the gain at every cycle from the window-end sample of channel 0 to 15 cycles after it
    for (int offset = 0; offset < 16; offset++) begin
      for (int turn = 0; turn < 2; turn++) begin
        new_gain = (old_gain == 6) ? 9 : 6;

        // Set the phases off lock, so that the two gains give different steps
        for (int c = 0; c < 8; c++) begin
          start[c] = (phase_of(phi[c]) + ((rand32() % 2 == 0) ? 1 : -1) * rand_range(1500, 3000)) & 16'hFFFF;
          write_channel(12'h010 + c, start[c], -1);
        end
        start_traffic(TRAFFIC_FULL);

        frame = (window_end_taken() + offset / 8) % tb_period;
        channel = offset % 8;
        while (bench_frame != frame || next_channel != channel) begin
          tick();
        end
        queue_op(OP_MODEL_WRITE, 1, 12'h006, new_gain, "loop gain write");
        cfg_ops[$].slot_channel = channel;
        cfg_ops[$].slot = 0;
        cfg_sync();
        quiet();

        // Each phase must have taken one step of one gain, the new one from the dump of the
        // sample 5 cycles before the request on
        took_new = 0;
        for (int c = 0; c < 8; c++) begin
          read_value(12'h010 + c, phase_value);
          read_value(12'h018 + c, in_value);
          read_value(12'h020 + c, qn_value);
          old_phase = tracked_phase(start[c], $signed(in_value), $signed(qn_value), old_gain);
          new_phase = tracked_phase(start[c], $signed(in_value), $signed(qn_value), new_gain);
          if (old_phase == new_phase) begin
            fail($sformatf("gain write %0d cycles after channel 0: both gains give phase %0d on channel %0d",
                           offset, old_phase, c));
          end
          if (phase_value != old_phase && phase_value != new_phase) begin
            fail($sformatf("gain %0d to %0d written %0d cycles after channel 0: phase of channel %0d is 0x%04h, neither 0x%04h (gain %0d) nor 0x%04h (gain %0d)",
                           old_gain, new_gain, offset, c, phase_value, old_phase, old_gain, new_phase, new_gain));
          end
          if ((phase_value == new_phase) != (c >= offset - 5)) begin
            fail($sformatf("gain %0d to %0d written %0d cycles after channel 0: channel %0d took gain %0d",
                           old_gain, new_gain, offset, c, (phase_value == new_phase) ? new_gain : old_gain));
          end
          if (phase_value == new_phase) begin
            took_new++;
          end
        end
        $display("[%0d] gain %0d to %0d written %0d cycles after channel 0: %0d of 8 updates took the new gain",
                 cycle, old_gain, new_gain, offset, took_new);
        old_gain = new_gain;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    longint unsigned seed;
    failed = 0;
    running = 0;
    cycle = 0;
    taps = 0;
    last_mismatch = "";
    reset_seen = 0;
    reset_part = 0;
    stop_after_window = 0;
    stop_after_frame = 0;
    last_sample_stamp = 0;
    windows_at_input = 0;
    results_at_output = 0;
    pwm_now = 0;
    cfg_armed = 0;
    cfg_aborted = 0;
    cfg_resp_rdata = 0;
    cfg_resp_error = 0;
    cfg_t_issue = 0;
    cfg_t_done = 0;
    last_res_channel = 0;
    last_res_data = 0;
    last_res_good = 0;
    last_cfg_rdata = 0;
    last_cfg_error = 0;
    bist_start_edge = 0;
    bist_done_edge = 0;
    max_cycles = 250000;
    models_ready = 0;
    dut_epoch = 0;
    max_latency = 0;
    residual_from = 64'h7FFF_FFFF_FFFF_FFFF;
    stats_from = 0;
    rst_next = 0;
    rst_at_edge = 0;
    traffic_mode = TRAFFIC_OFF;
    next_channel = 0;
    bench_frame = 0;
    tb_period = 64;
    tb_window_end = 15;
    rate_count = 0;
    gap_next = 0;
    pwm_mode = 0;
    pwm_acc = 0;
    pwm_step = 24'd23957;
    pwm_offset = 0;
    noise = 0;
    cfg_state = CFG_IDLE;
    bist_pulse = 0;
    bist_monitor = BIST_IDLE;
    for (int c = 0; c < 8; c++) begin
      last_sent_tick[c] = -100;
      amp[c] = 0.0;
      phi[c] = 0.0;
      dc[c] = 0;
      rip_amp[c] = 0.0;
      rip_shift[c] = 0;
      residual_sum[c] = 0.0;
      ripple_sum[c] = 0.0;
      residual_count[c] = 0;
    end

    // Inputs from time zero, reset asserted
    rst_n = 1'b0;
    part_id = 2'd0;
    smp_valid = 1'b0;
    smp_channel = '0;
    smp_data = '0;
    smp_gap = 1'b0;
    pwm_phase = '0;
    {ref_valid, ref_zero, ref_last, ref_late} = 4'd0;
    reference_on = 0;
    reference_valid = 0;
    reference_lead = 0;
    reference_shown = '{0, 0, 0, 0, 0};
    pred_waiting = 1;
    pred_deriving = 0;
    pred_noted = -1;
    pred_count = 0;
    pred_late = 0;
    first_channel0 = -1;
    open_write = 0;
    period_lag = -1;
    period_hold = 0;
    period_hold_until = 0;
    first_start = 0;
    pred_starts = 0;
    pred_shown = '{0, 0, 0, 0, 0};
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    running = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_rate";
    end
    trace_results = $test$plusargs("trace_results");
    latency_limit = 24;
    void'($value$plusargs("latency_limit=%d", latency_limit));
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ (seed * 64'd7919);
    $display("ecd_part_tb: test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

    // Check the model before trusting it
    wait (selftest_done);
    if (selftest_errors != 0) begin
      fail($sformatf("model self-test: %0d errors", selftest_errors));
    end
    $display("model self-test passed");

    case (test_name)
      "full_rate": test_full_rate();
      "workload": test_workload();
      "canceller": test_canceller();
      "periods": begin
        max_cycles = 450000;
        test_periods();
        next_test();
        test_restart_dumps();
      end
      "state_writes": begin
        test_state_writes();
        next_test();
        test_gain_write();
      end
      "tables": test_tables();
      "resets": test_resets();
      "bist": test_bist();
      "gaps_lock": begin
        test_gaps_lock();
        next_test();
        test_phase_lock();
      end
      "registers": test_registers();
      "linearizer": test_linearizer();
      "period_ref": test_period_ref();
      "phase_lock": test_phase_lock();
      "gain_write": test_gain_write();
      "restart_dumps": test_restart_dumps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Every result accounted for, then the partition idles
    quiet();
    hold_idle(64, "after the test");
    if (models_ready && cands[0].result_index != dut_results.size()) begin
      fail($sformatf("%0d results that the model does not produce", dut_results.size() - cands[0].result_index));
    end
    $display("[%0d] %0d results checked, %0d cycles", cycle, dut_results.size(), cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
