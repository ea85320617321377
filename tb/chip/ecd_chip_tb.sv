`timescale 1ns/1ps
// Chip testbench

module ecd_chip_tb;

  import ecd_model_pkg::*;
  import ecd_chip_tb_pkg::*;
  import ecd_pkg::CANCEL_TAPS;

  // Register map
  localparam logic [14:0] REG_ID          = 15'h000;
  localparam logic [14:0] REG_CONTROL     = 15'h001;
  localparam logic [14:0] REG_STATUS      = 15'h002;
  localparam logic [14:0] REG_PWM_STEP    = 15'h003;
  localparam logic [14:0] REG_PWM_PHASE   = 15'h004;
  localparam logic [14:0] REG_BIST_START  = 15'h005;
  localparam logic [14:0] REG_BIST_RESULT = 15'h006;
  localparam logic [14:0] REG_AXIS_COUNT  = 15'h007;
  localparam logic [14:0] REG_SCRATCH     = 15'h008;
  localparam logic [14:0] WEIGHT_BASE     = 15'h100;

  localparam int P_ID = 12'h000;
  localparam int P_CONTROL = 12'h001;
  localparam int P_STATUS = 12'h002;
  localparam int P_STEP = 12'h003;
  localparam int P_PERIOD = 12'h004;
  localparam int P_WINDOW_END = 12'h005;
  localparam int P_LOOP_GAIN = 12'h006;
  localparam int P_LOCK_LIMIT = 12'h007;
  localparam int P_TEMP_INDEX = 12'h008;
  localparam int P_PHASE = 12'h010;
  localparam int P_I = 12'h018;
  localparam int P_Q = 12'h020;
  localparam int P_COEF = 12'h040;
  localparam int P_CARRIER = 12'h100;
  localparam int P_SEGMENT = 12'h200;
  localparam int P_TEMPERATURE = 12'h400;

  localparam logic [31:0] CHIP_ID = 32'hECD00100;
  localparam logic [31:0] DEAD = 32'hDEAD0000;

  // Check modes of a partition's axes
  localparam int MODE_IGNORE = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_LOOSE = 2;

  // Run settings
  string test_name = "workload";
  real   period_ns = 6.4;
  int    seed = 1;

  // Pins
  logic       core_clk = 1'b0;
  bit         core_clock_hold = 0;
  int         core_skip_cycles = 0;
  // Start high so that the first reset is a falling edge, which asynchronous resets need in simulation
  logic       rst_n_drive = 1'b1;
  logic       test_mode_drive = 1'b0;
  logic       scan_en_drive = 1'b0;

  wire        core_clk_pin;
  wire        rst_n_pin;
  wire        test_mode_pin;
  wire        scan_en_pin;
  wire        pwm_sync_pin;
  wire        adc0_clk;
  wire [13:0] adc0_data;
  wire        adc0_frame;
  wire        adc1_clk;
  wire [13:0] adc1_data;
  wire        adc1_frame;
  wire        adc2_clk;
  wire [13:0] adc2_data;
  wire        adc2_frame;
  wire        adc3_clk;
  wire [13:0] adc3_data;
  wire        adc3_frame;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        out_clk;
  wire [7:0]  out_data;

  assign core_clk_pin = core_clk;
  assign rst_n_pin = rst_n_drive;
  assign test_mode_pin = test_mode_drive;
  assign scan_en_pin = scan_en_drive;

  ecd_chip dut (
    .core_clk   (core_clk_pin),
    .rst_n      (rst_n_pin),
    .adc0_clk   (adc0_clk),
    .adc0_data  (adc0_data),
    .adc0_frame (adc0_frame),
    .adc1_clk   (adc1_clk),
    .adc1_data  (adc1_data),
    .adc1_frame (adc1_frame),
    .adc2_clk   (adc2_clk),
    .adc2_data  (adc2_data),
    .adc2_frame (adc2_frame),
    .adc3_clk   (adc3_clk),
    .adc3_data  (adc3_data),
    .adc3_frame (adc3_frame),
    .pwm_sync   (pwm_sync_pin),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .test_mode  (test_mode_pin),
    .scan_en    (scan_en_pin)
  );

  // Bus-functional models
  ecd_adc_source u_adc0 (.adc_clk(adc0_clk), .adc_data(adc0_data), .adc_frame(adc0_frame));
  ecd_adc_source u_adc1 (.adc_clk(adc1_clk), .adc_data(adc1_data), .adc_frame(adc1_frame));
  ecd_adc_source u_adc2 (.adc_clk(adc2_clk), .adc_data(adc2_data), .adc_frame(adc2_frame));
  ecd_adc_source u_adc3 (.adc_clk(adc3_clk), .adc_data(adc3_data), .adc_frame(adc3_frame));

  ecd_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  ecd_out_receiver u_out (
    .core_clk (core_clk),
    .out_clk  (out_clk),
    .out_data (out_data)
  );

  ecd_pwm_source u_pwm (.pwm_sync(pwm_sync_pin));

  // ---------------------------------------------------------------------
  // Failure reporting

  int    errors = 0;
  string first_failure = "";

  // Scenario of the reference run, named in its failures
  string scenario = "";

  // Report the first failure as the run's last line, since Verilator stops at $error
  task automatic fail(input string reason);
    if (scenario != "") begin
      reason = {scenario, ": ", reason};
    end
    errors++;
    if (first_failure == "") begin
      first_failure = reason;
    end
    $display("[%0t] %s", $time, reason);
    if (total_errors() == 1) begin
      $display("BENCH FAIL %s", reason);
    end
    if (!keep_going) begin
      $error("%s", reason);
    end
  endtask

  bit keep_going = 0;
  bit model_trace = 0;

  // Write partition registers even at their reset values, to look past a wrong reset value
  bit write_defaults = 0;
  int mu_workload = 9;

  // Traffic of the workload, longer for the latency harness's long cases
  real workload_ns = 60000.0;

  function automatic int total_errors();
    return errors + u_spi.errors + u_out.errors;
  endfunction

  function automatic string failure_reason();
    if (first_failure != "") begin
      return first_failure;
    end
    if (u_spi.failure != "") begin
      return u_spi.failure;
    end
    return u_out.failure;
  endfunction

  task automatic finish_bench();
    check_missing(0.0);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s", failure_reason());
      $fatal(1, "%0d errors", total_errors());
    end
  endtask

  // Stop at the first failure so that a run stays short
  always @(errors or u_spi.errors or u_out.errors) begin
    if (total_errors() > (keep_going ? 5000 : 200)) begin
      $display("BENCH FAIL %s", failure_reason());
      $fatal(1, "too many errors");
    end
  end

  // ---------------------------------------------------------------------
  // Core clock

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    spi_trace = $test$plusargs("spi_trace");
    keep_going = $test$plusargs("keep_going");
    model_trace = $test$plusargs("model_trace");
    write_defaults = $test$plusargs("write_defaults");
    void'($value$plusargs("mu=%d", mu_workload));
    void'($value$plusargs("workload_ns=%f", workload_ns));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 6.4;
      end
    end
    forever begin
      #(period_ns / 2.0);
      if (core_clock_hold && core_clk == 1'b0) begin
        while (core_clock_hold) begin
          #(1.0);
        end
      end

      // Stop for whole cycles, which keeps the phase of the edges
      if (core_skip_cycles > 0 && core_clk == 1'b0) begin
        #(period_ns * core_skip_cycles);
        core_skip_cycles = 0;
      end
      core_clk = ~core_clk;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // Mirror of the chip state

  ecd_part_model model [4];
  ecd_part_model ideal [4];

  logic [63:0] weight_word [64];
  logic [31:0] weight_hold = '0;
  logic [31:0] scratch_value = '0;
  logic [31:0] control_value = '0;
  logic [23:0] pwm_step_value = '0;

  typedef struct {
    realtime     at;
    int          index;
    logic [63:0] word;
  } weight_commit_t;

  typedef struct {
    realtime     at;
    logic [31:0] value;
  } control_change_t;

  weight_commit_t      weight_history [$];
  control_change_t     control_history [$];
  realtime             take_reads [$];
  ecd_weight_set_model set_rule = new();

  // Axis expectations. The weights-loaded bit, the weight set and the word are taken when the
  // plane is read, which comes after the dump, so they are looked up only when the word arrives.
  typedef struct {
    int               axis;
    logic [3:0][23:0] z;
    logic [3:0][23:0] ideal_z;
    bit               probes_good;
    bit               ideal_probes_good;
    bit               valid;
    longint           value;
    longint           ideal_value;
    bit               either_set;
    longint           other_value;
    longint           other_ideal;
    realtime          estimate;
    int               mode;
    bit               free;
  } axis_expect_t;

  axis_expect_t expect_queue [16][$];
  int           check_mode [4];
  realtime      settle_until [4];
  longint       loose_tolerance = 400;
  longint       loose_worst = 0;

  // Counters
  longint expected_total = 0;
  longint matched_total = 0;
  longint ignored_packets = 0;
  longint exact_compared = 0;
  longint loose_compared = 0;
  longint valid_seen [16];
  longint invalid_seen [16];
  realtime rate_from = 0.0;
  longint rate_expected = 0;
  longint rate_matched = 0;
  realtime matched_recent [$];

  realtime plane_last [4];

  // Latency from the launch of a plane's last sample to its weight read
  real plane_delay_ns = 175.0;

  // Reads of other planes this close to a read that takes the weight set can go either side of
  // it, because each port crosses into the core clock through its own synchronizers
  real read_order_ns = 20.0;

  // Port acceptance state
  bit  feed_active [4];
  int  expect_slot [4];
  bit  gap_pending [4];
  bit  waiting_marker [4];
  int  accepted [4];
  int  frame_errors_model [4];

  // Unfollowed partitions whose count the bench still feeds, without judging their values, and
  // those whose count it lost that restart at their next frame start
  bit  counted [4];
  bit  restart_pending [4];

  // Per-plane probe values of the current window
  longint probe_z [4][8];
  longint probe_ideal [4][8];
  bit     probe_good [4][8];
  bit     probe_ideal_good [4][8];

  // A port enabled again without a partition reset leaves sums in I and Q that the bench did not
  // see, so the window it breaks has a free value, and its words are judged by validity alone
  bit     sums_unknown [4];
  bit     probe_free [4][8];

  // Last frame start of each fed partition, at its ADC clock edge
  realtime frame_start_at [4];
  int      frame_start_number [4];

  // Second outcome of an alignment that can go either way, followed beside the first until
  // an axis word tells them apart
  bit            forked [4];
  bit            hypothesis_other = 0;
  ecd_part_model other_model [4];
  ecd_part_model other_ideal [4];
  longint        other_probe_z [4][8];
  longint        other_probe_ideal [4][8];
  bit            other_probe_good [4][8];
  bit            other_probe_ideal_good [4][8];
  bit            other_probe_free [4][8];
  realtime       other_plane_last [4];
  realtime       other_start_at [4];
  int            other_start_number [4];

  // Value that each outcome takes for a relation lost at a tie, as 8 * reference + value, or -1.
  // The values are coded as in assumed_pair.
  // The top holds one value, so every later decision of the same outcome must take it too.
  int            assumed_relation [4] = '{-1, -1, -1, -1};
  int            other_assumed_relation [4];
  axis_expect_t  other_queue [16][$];

  function automatic int part_base(int p);
    return 32'h1000 * (p + 1);
  endfunction

  // CONTROL as the top's register holds it. A write is issued after the 48th rising SCLK edge
  // of a frame whose response shows the previous access done, and it reaches the register on
  // the fifth core edge after that SCLK edge. It is noted at the SCLK edge, not when the frame
  // has ended, because the ports act on it before the frame ends.
  control_change_t top_control [$];
  bit              control_armed = 0;
  logic [31:0]     control_armed_value;
  int              sclk_rises = 0;
  bit              frame_issues = 0;

  always @(negedge spi_cs_n) begin
    sclk_rises = 0;
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0) begin
      sclk_rises++;
      if (sclk_rises == 1) begin
        frame_issues = spi_miso === 1'b1;
      end
      if (sclk_rises == 48 && control_armed && frame_issues) begin
        note_top_control(control_armed_value);
      end
    end
  end

  function automatic logic [31:0] top_control_at(realtime at);
    for (int i = top_control.size() - 1; i >= 0; i--) begin
      if (top_control[i].at <= at) begin
        return top_control[i].value;
      end
    end
    return '0;
  endfunction

  function automatic void note_top_control(logic [31:0] value);
    set_top_control(core_edge_after($realtime) + 4.0 * period_ns, value);
  endfunction

  // A port reset also empties the FIFO, so the samples in it never reach the partition. Those
  // of them that the bench noted before the reset was known are withdrawn.
  function automatic void set_top_control(realtime taken, logic [31:0] value);
    logic [31:0] former;
    former = top_control_at(taken);
    top_control.push_back('{taken, value});
    if (top_control.size() > 64) begin
      void'(top_control.pop_front());
    end
    for (int p = 0; p < 4; p++) begin
      if (value[4 + p] && !former[4 + p]) begin
        withdraw_arrivals(p, taken - 3.0 * period_ns);
      end
    end
  endfunction

  // Hold every port in reset while rst_n is low, as its port reset does, and drop the writes
  // that the register has not yet taken
  always @(rst_n_pin) begin
    if (rst_n_pin === 1'b0) begin
      sclk_rises = 0;
      frame_issues = 0;
      while (top_control.size() > 0 && top_control[$].at > $realtime) begin
        void'(top_control.pop_back());
      end
      set_top_control($realtime, 32'h0000_00F0);
    end else if (rst_n_pin === 1'b1) begin
      top_control.push_back('{$realtime, 32'h0});
    end
  end

  // Search from the latest write, since the relation watch asks at every core clock edge
  function automatic logic [31:0] control_at(realtime at);
    for (int i = control_history.size() - 1; i >= 0; i--) begin
      if (control_history[i].at <= at) begin
        return control_history[i].value;
      end
    end
    return '0;
  endfunction

  function automatic logic [63:0] weight_at(int index, realtime at);
    logic [63:0] word;
    word = '0;
    foreach (weight_history[i]) begin
      if (weight_history[i].index == index && weight_history[i].at <= at) begin
        word = weight_history[i].word;
      end
    end
    return word;
  endfunction

  // Reset the mirror of everything that rst_n clears
  task automatic mirror_chip_reset();
    packets_at_reset = u_out.packets;
    status_base = 32'h0;
    for (int p = 0; p < 4; p++) begin
      model[p].reset();
      ideal[p].reset();
      clear_reference_flag(p);
      decision_due[p] = 0;
      feed_active[p] = 0;
      check_mode[p] = MODE_IGNORE;
    end
    clear_relations();
    relations_followed = 1;
    weight_hold = '0;
    scratch_value = '0;
    control_value = '0;
    pwm_step_value = '0;
    control_history.push_back('{$realtime, 32'h0});
    take_reads.push_back($realtime);
    set_rule.reset();
    clear_expectations();
  endtask

  task automatic clear_expectations();
    for (int p = 0; p < 4; p++) begin
      clear_partition_expectations(p);
    end
  endtask

  task automatic clear_partition_expectations(int p);
    forked[p] = 0;
    counted[p] = 0;
    assumed_relation[p] = -1;
    decision_due[p] = 0;
    for (int a = 4 * p; a < 4 * p + 4; a++) begin
      expect_queue[a].delete();
      other_queue[a].delete();
    end
  endtask

  // ---------------------------------------------------------------------
  // Sample feed: the port rules of the interface, then the partition model

  function automatic bit pop_sample(int p, output adc_sample_t sample);
    case (p)
      0: if (u_adc0.log_queue.size() > 0) begin sample = u_adc0.log_queue.pop_front(); return 1; end
      1: if (u_adc1.log_queue.size() > 0) begin sample = u_adc1.log_queue.pop_front(); return 1; end
      2: if (u_adc2.log_queue.size() > 0) begin sample = u_adc2.log_queue.pop_front(); return 1; end
      default: if (u_adc3.log_queue.size() > 0) begin sample = u_adc3.log_queue.pop_front(); return 1; end
    endcase
    return 0;
  endfunction

  task automatic feed_port(int p);
    adc_sample_t sample;
    forever begin
      @(posedge core_clk);
      while (pop_sample(p, sample)) begin
        if (feed_active[p]) begin
          port_rules(p, sample);
        end else begin
          unfollowed_rules(p, sample);
        end
      end
    end
  endtask

  task automatic port_rules(int p, adc_sample_t sample);
    realtime clock_edge;
    int      channel;
    bit      gap;
    clock_edge = sample.launched - launch_delay(p);
    if (!port_takes(p, clock_edge)) begin
      waiting_marker[p] = 1;
      expect_slot[p] = 0;
      gap_pending[p] = 1;
      return;
    end
    if (waiting_marker[p]) begin
      if (!sample.marker) begin
        return;
      end
      waiting_marker[p] = 0;
      channel = 0;
    end else if (sample.marker) begin
      if (expect_slot[p] != 0) begin
        frame_error(p, clock_edge);
        waiting_marker[p] = 1;
        return;
      end
      channel = 0;
    end else if (expect_slot[p] == 0) begin
      frame_error(p, clock_edge);
      waiting_marker[p] = 1;
      return;
    end else begin
      channel = expect_slot[p];
    end
    gap = gap_pending[p];
    gap_pending[p] = 0;
    expect_slot[p] = (channel + 1) % 8;
    if (port_flushed(p, core_edge_after(clock_edge + fifo_write_ns))) begin
      return;
    end
    accepted[p]++;
    feed_canceller(p, channel, sample.data);
    partition_sample(p, channel, sample.data, sample.clean, gap, sample.launched);
  endtask

  // Canceller of one partition fed with every sample that its port takes, for coefficient checks
  // that hold while the bench does not follow the partition's count
  ecd_part_model canceller;
  int            canceller_port = -1;

  function automatic void feed_canceller(int p, int channel, logic [13:0] data);
    if (p == canceller_port) begin
      void'(canceller.cancel(channel, longint'($signed(data)), 0));
    end
  endfunction

  // Port rules of a port whose partition the bench does not follow. Its frame errors clear the
  // relations of its partition, as in the top, and a counted partition takes its samples on.
  task automatic unfollowed_rules(int p, adc_sample_t sample);
    realtime clock_edge;
    realtime arrival;
    int      channel;
    bit      gap;
    clock_edge = sample.launched - launch_delay(p);
    arrival = core_edge_after(clock_edge + fifo_write_ns);
    if (!port_takes(p, clock_edge)) begin
      waiting_marker[p] = 1;
      expect_slot[p] = 0;
      gap_pending[p] = 1;
      return;
    end
    if (waiting_marker[p]) begin
      if (!sample.marker) begin
        return;
      end
      waiting_marker[p] = 0;
      channel = 0;
    end else if (sample.marker) begin
      if (expect_slot[p] != 0) begin
        unfollowed_error(p, clock_edge);
        waiting_marker[p] = 1;
        return;
      end
      channel = 0;
    end else if (expect_slot[p] == 0) begin
      unfollowed_error(p, clock_edge);
      waiting_marker[p] = 1;
      return;
    end else begin
      channel = expect_slot[p];
    end
    gap = gap_pending[p];
    gap_pending[p] = 0;
    expect_slot[p] = (channel + 1) % 8;

    // Drop the count of a partition in reset, which restarts it with registers the model lacks.
    // The port drops the sample as well, so it reaches no partition.
    if (partition_held(p, arrival)) begin
      counted[p] = 0;
      restart_pending[p] = 1;
      return;
    end
    if (port_flushed(p, arrival)) begin
      return;
    end
    feed_canceller(p, channel, sample.data);
    if (counted[p]) begin
      partition_sample(p, channel, sample.data, sample.clean, gap, sample.launched);
      return;
    end
    note_arrival(p, clock_edge, channel);
    restart_pending[p] |= gap;
    if (channel == 0) begin
      unfollowed_frame(p, clock_edge);
    end
  endtask

  // Whether port p writes the sample launched on ADC edge clock_edge into its FIFO. The
  // synchronized enable opens the capture clock, which takes the sample on the next edge and
  // writes it on the one after, so the top's enable must be set at the launch edge and at the
  // edge before it. The synchronizers restart after a port reset, which keeps the port closed
  // for two more edges.
  function automatic bit port_takes(int p, realtime clock_edge);
    logic [31:0] control;
    for (int k = 0; k < 4; k++) begin
      control = top_control_at(clock_edge - $itor(k) * adc_period_ns);
      if (k < 2 && !control[p] || control[4 + p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A sample leaves the FIFO two core cycles after its arrival. The port drops it where its
  // partition is in reset in that cycle, which lasts 2 cycles beyond the register.
  function automatic bit partition_held(int p, realtime arrival);
    logic [31:0] early;
    logic [31:0] late;
    early = top_control_at(arrival - 0.5 * period_ns);
    late = top_control_at(arrival + 1.5 * period_ns);
    return early[8 + p] || late[8 + p];
  endfunction

  // A port reset empties the FIFO at once, so a sample that has not left it by then is lost
  function automatic bit port_flushed(int p, realtime arrival);
    logic [31:0] control;
    control = top_control_at(arrival + 3.0 * period_ns - 0.001);
    return control[4 + p];
  endfunction

  function automatic void unfollowed_error(int p, realtime clock_edge);
    frame_error(p, clock_edge);
    $display("[%0t] frame error of port %0d, not followed, clears the relations of partition %0d", $time, p, p);
  endfunction

  // A frame error moves the marker, so it clears the relations and near flags of the partition,
  // and the partition is no reference until it has realigned
  function automatic void frame_error(int p, realtime clock_edge);
    frame_errors_model[p]++;
    gap_pending[p] = 1;
    clear_partition_relations(p);
    clear_reference_flag(p);
    note_near_clear(p, clock_edge);
  endfunction

  function automatic real launch_delay(int p);
    case (p)
      0: return u_adc0.launch_ns;
      1: return u_adc1.launch_ns;
      2: return u_adc2.launch_ns;
      default: return u_adc3.launch_ns;
    endcase
  endfunction

  // Core clock edges, for the cycle in which each ADC sample reaches its partition. A sample
  // launched on ADC clock edge x is captured one ADC period later and written to its FIFO two
  // periods later, and every port crosses through the same logic, so it reaches its partition
  // a fixed number of cycles after the first core edge past the write. Every ADC clock runs at
  // the same period.
  real     adc_period_ns = 10.0;
  real     fifo_write_ns = 20.0;
  realtime core_edges [$];

  always @(posedge core_clk) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 64) begin
      void'(core_edges.pop_front());
    end
  end

  function automatic realtime core_edge_after(realtime at);
    realtime latest;
    if (core_edges.size() == 0) begin
      return at;
    end
    latest = core_edges[$];
    if (latest <= at) begin
      return latest + period_ns * $ceil((at - latest) / period_ns + 1.0e-9);
    end
    for (int i = core_edges.size() - 1; i > 0; i--) begin
      if (core_edges[i - 1] <= at) begin
        return core_edges[i];
      end
    end
    return core_edges[0];
  endfunction

  // Eligibility of a partition as a reference. The flag clears while its port is disabled or in
  // reset, while the partition is in reset or in BIST, and on a sample with a gap; it sets once
  // the count has been seen waiting and then running.
  bit      reference_flag [4];
  bit      reference_saw_low [4];
  realtime last_accept_at [4];

  // Arrival of a started count's first sample of channel 0 plus 6 core cycles. A decision of
  // another partition whose own sample of channel 0 arrives from then on finds the count
  // running, and one cycle later also eligible as its reference, since the top registers both.
  realtime running_from [4];
  realtime other_running_from [4];

  function automatic bit count_running(int q, realtime clock_edge, int cycles);
    return core_edge_after(clock_edge + fifo_write_ns) >= running_from[q] + $itor(cycles) * period_ns - 0.001;
  endfunction

  function automatic void clear_reference_flag(int p);
    reference_flag[p] = 0;
    reference_saw_low[p] = 0;
  endfunction

  function automatic void watch_reference_flag(int p);
    if (model[p].waiting) begin
      reference_saw_low[p] = 1;
    end else if (reference_saw_low[p]) begin
      reference_flag[p] = 1;
    end
  endfunction

  // CONTROL as the top's eligibility sees it for a judgment on the sample at clock_edge. A relation
  // take reads the eligibility that the register set up to 5 cycles after the first core edge
  // past the sample's FIFO write, and a choice passes a clock edge one period earlier, since it
  // reads that eligibility registered. A write issued after the sample can therefore still count.
  // Half a cycle is added so that edge times that round apart still compare in order.
  function automatic logic [31:0] eligibility_control(realtime clock_edge);
    return top_control_at(core_edge_after(clock_edge + fifo_write_ns) + 5.5 * period_ns);
  endfunction

  function automatic bit reference_eligible(int r, realtime clock_edge, input logic [31:0] control);
    return control[r] && !control[4 + r] && !control[8 + r] && reference_flag[r] && !model[r].waiting
           && (feed_active[r] || counted[r]) && clock_edge - last_accept_at[r] < 8.0 * period_ns;
  endfunction

  // Period reference bits that partition p sees 5 cycles after its sample of channel 0 at ADC
  // clock edge clock_edge: those of its reference after the reference's last sample that reached
  // its ports no later, shifted by 'shift' core cycles. Returns 0 when the bench does not follow
  // the reference. The top registers its choice of reference, so the choice follows eligibility
  // one core cycle late, while the reference's own bits are those of the cycle itself. A choice
  // ahead of the samples is made with the eligibility of the latest ones.
  function automatic bit reference_seen(int p, realtime clock_edge, int shift, output bit found,
                                        output int reference, output int frame, output int channel,
                                        input realtime choice_edge = -1.0);
    frame = 0;
    channel = 0;
    reference = chosen_reference(p, (choice_edge < 0.0) ? clock_edge : choice_edge);
    found = reference >= 0;
    if (!found) begin
      return 1;
    end
    return partition_seen(reference, clock_edge, shift, frame, channel);
  endfunction

  // Partitions other than p that its choice at a sample of channel 0 at clock_edge finds eligible
  function automatic bit [3:0] eligible_others(int p, realtime clock_edge);
    bit [3:0] eligible;
    eligible = '0;
    for (int r = 0; r < 4; r++) begin
      eligible[r] = r != p && reference_eligible(r, clock_edge - period_ns, eligibility_control(clock_edge - period_ns))
                    && count_running(r, clock_edge, 1);
    end
    return eligible;
  endfunction

  // Partitions whose relation with p, the one that the pair's near flag selects, the top holds
  function automatic bit [3:0] related_to(int p);
    bit [3:0] related;
    related = '0;
    for (int r = 0; r < 4; r++) begin
      related[r] = r != p && relation_kind(p, r) != RELATION_OWN;
    end
    return related;
  endfunction

  // Reference of partition p: the elder of the eligible partitions related to it, or of all
  // eligible ones where none is related, or -1 where none is eligible. A count becomes eligible
  // a fixed number of cycles after it starts to run, so the start orders them, taken in
  // picoseconds so that two starts on one core clock edge compare equal.
  function automatic int chosen_reference(int p, realtime clock_edge);
    longint became [4];
    for (int q = 0; q < 4; q++) begin
      became[q] = longint'($floor(running_from[q] * 1000.0 + 0.5));
    end
    return reference_choice(p, eligible_others(p, clock_edge), related_to(p), became);
  endfunction

  // Frame and channel of partition r's last sample at its ports no later than a sample of another
  // port at clock_edge, shifted by 'shift' core cycles
  function automatic bit partition_seen(int r, realtime clock_edge, int shift, output int frame, output int channel);
    realtime arrival;
    longint  position;
    frame = 0;
    channel = 0;
    if (clock_edge - frame_start_at[r] > 80.0 * $itor(model[r].period)) begin
      return 0;
    end
    arrival = core_edge_after(clock_edge + fifo_write_ns) - fifo_write_ns + $itor(shift) * period_ns;
    position = longint'($ceil((arrival - frame_start_at[r]) / adc_period_ns - 1.0e-6)) - 1;
    frame = int'(((longint'(frame_start_number[r]) + (position >>> 3)) % longint'(model[r].period)
                  + longint'(model[r].period)) % longint'(model[r].period));
    channel = int'(position & 7);
    return 1;
  endfunction

  // Relations of each pair i < j that the top keeps: the offset, j's frame in progress at i's
  // frame start less i's frame, -2 to +1 (far), and the count of j less that of i (near). A lost
  // relation was taken after a half-frame tie that the bench followed both ways, so it holds one
  // value that the bench does not know. A lost far relation lists the values it can hold, bit
  // offset + 2 for each offset and bit 4 where it can still be unknown.
  typedef struct {
    bit       offset_known;
    int       offset;
    bit       offset_lost;
    bit [4:0] offset_values;
    bit       count_known;
    int       difference;
    bit       count_lost;
  } pair_relation_t;

  pair_relation_t relation [4][4];
  pair_relation_t other_relation [4][4];
  bit             relations_followed = 1;
  bit             near_flag [4][4];
  realtime        near_folded = -1.0e9;
  realtime        near_view = -1.0;
  realtime        start_times [4][$];
  realtime        near_clears [4][$];
  realtime        arrivals [4][$];

  // Which relation decides: the near one, the far one, r's own bits or a lost one
  localparam int RELATION_OWN = 0;
  localparam int RELATION_NEAR = 1;
  localparam int RELATION_FAR = 2;
  localparam int RELATION_LOST = 3;

  function automatic void clear_relations();
    near_folded = -1.0e9;
    for (int i = 0; i < 4; i++) begin
      start_times[i].delete();
      near_clears[i].delete();
      for (int j = 0; j < 4; j++) begin
        relation[i][j] = '{default: 0};
        other_relation[i][j] = '{default: 0};
        near_flag[i][j] = 0;
      end
    end
  endfunction

  // Forget the relations of every pair with partition p, in both outcomes, as a frame error does
  function automatic void clear_partition_relations(int p);
    for (int q = 0; q < 4; q++) begin
      if (q != p) begin
        relation[(p < q) ? p : q][(p < q) ? q : p] = '{default: 0};
        other_relation[(p < q) ? p : q][(p < q) ? q : p] = '{default: 0};
      end
    end
  endfunction

  // Far offsets that a relation can hold, coded as in pair_relation_t
  function automatic bit [4:0] far_values(pair_relation_t pair);
    if (pair.offset_lost) begin
      return pair.offset_values;
    end
    if (pair.offset_known) begin
      return 5'b00001 << (pair.offset + 2);
    end
    return 5'b10000;
  endfunction

  function automatic void lose_relations(int i, int j, bit [4:0] values);
    relation[i][j].offset_lost = 1;
    relation[i][j].offset_values = values;
    relation[i][j].count_lost = 1;
  endfunction

  function automatic bit holds_relations(int p);
    pair_relation_t pair;
    for (int q = 0; q < 4; q++) begin
      if (q != p) begin
        pair = relation[(p < q) ? p : q][(p < q) ? q : p];
        if (pair.offset_known || pair.offset_lost || pair.count_known || pair.count_lost) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Forgetting of relations
  // Eligibility is judged when the samples reach the bench, as the relation takes judge it, so
  // that a relation just taken is not forgotten. An enabled partition that the bench does not
  // follow may be eligible. It counts as related where it is, and never as the eligible other.
  int forgotten [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      forget_unrelated(p);
      if (forked[p]) begin
        forget_in_second_outcome(p);
      end
    end
  end

  task automatic forget_in_second_outcome(int p);
    swap_hypothesis(p);
    hypothesis_other = 1;
    forget_unrelated(p);
    hypothesis_other = 0;
    swap_hypothesis(p);
  endtask

  task automatic forget_unrelated(int p);
    logic [31:0] control;
    realtime     clock_edge;
    bit [3:0]    eligible;
    bit [3:0]    possible;
    bit [3:0]    related;
    if (!holds_relations(p)) begin
      return;
    end
    // Read the register two cycles back, as the top's forget sees it through the registered
    // eligibility
    clock_edge = $realtime - fifo_write_ns;
    control = top_control_at($realtime - 1.5 * period_ns);
    for (int r = 0; r < 4; r++) begin
      eligible[r] = reference_eligible(r, clock_edge, control);
      possible[r] = eligible[r] || !(feed_active[r] || counted[r]) && control[r] && !control[4 + r]
                    && !control[8 + r];
    end
    related = related_to(p);
    if (possible[p] || !relations_forgotten(p, eligible, related) || (possible & related) != '0) begin
      return;
    end
    for (int q = 0; q < 4; q++) begin
      if (q != p) begin
        relation[(p < q) ? p : q][(p < q) ? q : p] = '{default: 0};
        if (!forked[p]) begin
          other_relation[(p < q) ? p : q][(p < q) ? q : p] = '{default: 0};
        end
      end
    end
    forgotten[p]++;
    $display("[%0t] partition %0d%s is down with no related partition eligible and forgets its relations",
             $time, p, hypothesis_other ? ", second outcome," : "");
  endtask

  // Frame start of a partition whose count the bench lost. A restart aligns it on a related
  // reference by their relation, or starts it alone where no count with samples runs and the
  // others align on it, so every relation that the top holds is kept, a lost one with its
  // unknown value too. Without a relation it would take the nearest frame start of a count the
  // bench does not know, which no check could then predict, so that fails the run. Any enabled
  // partition that the bench does not follow can be eligible here.
  task automatic unfollowed_frame(int p, realtime clock_edge);
    if (!restart_pending[p]) begin
      return;
    end
    restart_pending[p] = 0;
    unseen_restart(p, clock_edge);
  endtask

  task automatic unseen_restart(int p, realtime clock_edge);
    logic [31:0] control;
    bit [3:0]    related;
    bit          anchored;
    if (!relations_followed) begin
      return;
    end
    control = eligibility_control(clock_edge);
    related = related_to(p);
    anchored = 0;
    for (int q = 0; q < 4; q++) begin
      if (q != p && (feed_active[q] || counted[q]) && reference_eligible(q, clock_edge, control) && related[q]) begin
        anchored = 1;
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (q != p && control[q] && !control[4 + q] && !control[8 + q]
          && (!(feed_active[q] || counted[q]) || reference_eligible(q, clock_edge, control))
          && !related[q] && !anchored) begin
        fail($sformatf("partition %0d restarts unseen with no relation to partition %0d, so the bench cannot predict it",
                       p, q));
      end
    end
  endtask

  // Take the relations of partition p, the far one with every other partition at a counted
  // start of frame 0 and the near one with the higher-numbered ones in its middle, where both
  // are eligible as a reference. Each outcome of a forked partition keeps relations of its own.
  // A pair of forked partitions loses the relation, and its far one can then hold what either
  // outcome of the other partition takes or keeps.
  task automatic take_relations(int p, realtime clock_edge, bit middle);
    int       i;
    int       j;
    int       offset;
    bit [4:0] values;
    for (int q = middle ? p + 1 : 0; q < 4; q++) begin
      if (q == p) begin
        continue;
      end
      i = (p < q) ? p : q;
      j = (p < q) ? q : p;
      if (forked[p] && forked[q] && middle) begin
        relation[i][j].count_lost = 1;
      end else if (forked[p] && forked[q]) begin
        values = '0;
        repeat (2) begin
          values |= far_take(p, q, clock_edge, offset) ? 5'b00001 << (offset + 2) : far_values(relation[i][j]);
          swap_hypothesis(q);
        end
        relation[i][j].offset_lost = 1;
        relation[i][j].offset_values = values;
      end else if (forked[q]) begin
        take_relation(p, q, clock_edge, middle);
        swap_hypothesis(q);
        take_relation(p, q, clock_edge, middle);
        swap_hypothesis(q);
      end else begin
        take_relation(p, q, clock_edge, middle);
      end
    end
  endtask

  // A take that finds the other count in another frame leaves the relation as it was
  function automatic void take_relation(int p, int q, realtime clock_edge, bit middle);
    int          i;
    int          j;
    int          frame;
    int          channel;
    int          offset;
    int          difference;
    logic [31:0] control;
    i = (p < q) ? p : q;
    j = (p < q) ? q : p;
    if (!middle) begin
      if (far_take(p, q, clock_edge, offset)) begin
        relation[i][j].offset_known = 1;
        relation[i][j].offset = offset;
        relation[i][j].offset_lost = 0;
      end
      return;
    end
    control = eligibility_control(clock_edge);
    if (!reference_eligible(p, clock_edge, control) || !reference_eligible(q, clock_edge, control)
        || !partition_seen(q, clock_edge, 0, frame, channel)) begin
      return;
    end
    if (count_take(frame, model[q].period, difference)) begin
      relation[i][j].count_known = 1;
      relation[i][j].difference = difference;
      relation[i][j].count_lost = 0;
    end
  endfunction

  // Far offset that p's counted start of frame 0 at clock_edge takes from q's frame of the same
  // age. Where the lower-numbered q starts frame 0 in the same core cycle, its own take stands,
  // so p takes nothing. The bench tells that cycle from the arrivals at the partition ports.
  function automatic bit far_take(int p, int q, realtime clock_edge, output int offset);
    int          frame;
    int          channel;
    int          earlier;
    int          earlier_channel;
    logic [31:0] control;
    offset = 0;
    control = eligibility_control(clock_edge);
    if (!reference_eligible(p, clock_edge, control) || !reference_eligible(q, clock_edge, control)
        || !partition_seen(q, clock_edge, 0, frame, channel)) begin
      return 0;
    end
    if (p > q && frame == 0 && channel == 0 && partition_seen(q, clock_edge, -1, earlier, earlier_channel)
        && earlier == model[q].period - 1) begin
      return 0;
    end
    return offset_take(frame, model[q].period, p > q, offset);
  endfunction

  // Exchange the relations of partition p with those of its second outcome
  function automatic void swap_relations(int p);
    int             i;
    int             j;
    pair_relation_t held;
    for (int q = 0; q < 4; q++) begin
      if (q != p) begin
        i = (p < q) ? p : q;
        j = (p < q) ? q : p;
        held = relation[i][j];
        relation[i][j] = other_relation[i][j];
        other_relation[i][j] = held;
      end
    end
  endfunction

  // The near relation serves where the pair's near flag is set, the far one elsewhere, and r's
  // own bits where that relation is unknown. A decision sees the flags as judged up to its noted
  // sample of channel 0, everything else as judged up to the current cycle.
  function automatic bit pair_near(int p, int r);
    return near_at((p < r) ? p : r, (p < r) ? r : p, (near_view >= 0.0) ? near_view : $realtime);
  endfunction

  // Judgment of a near flag 2 cycles after partition p's frame start at 'start': 1 to set it
  // where q started within 2 cycles of it, 0 to clear it where q started 5 to 7 cycles before,
  // and -1 to keep it
  function automatic int near_judgment(int p, int q, realtime start);
    real cycles;
    int  verdict;
    verdict = -1;
    for (int k = 0; k < start_times[q].size(); k++) begin
      cycles = (start - start_times[q][k]) / period_ns;
      if (cycles > -2.5 && cycles < 2.5) begin
        return 1;
      end
      if (cycles > 4.5 && cycles < 7.5) begin
        verdict = 0;
      end
    end
    return verdict;
  endfunction

  // Near flag of pair i < j with the judgments of every frame start up to 'last_start' and the
  // frame errors of both ports applied in time order, on the flag folded from the older ones
  function automatic bit near_at(int i, int j, realtime last_start);
    bit      flag;
    int      a;
    int      b;
    int      c;
    int      verdict;
    realtime last;
    realtime from;
    realtime next;
    realtime clears [$];
    flag = near_flag[i][j];
    last = last_start + 0.5 * period_ns;
    from = near_folded + 0.5 * period_ns;
    clears = {near_clears[i], near_clears[j]};
    clears.sort();
    a = 0;
    b = 0;
    c = 0;
    while (a < start_times[i].size() && start_times[i][a] < from) begin
      a++;
    end
    while (b < start_times[j].size() && start_times[j][b] < from) begin
      b++;
    end
    while (c < clears.size() && clears[c] < from) begin
      c++;
    end
    forever begin
      next = last;
      if (a < start_times[i].size() && start_times[i][a] < next) begin
        next = start_times[i][a];
      end
      if (b < start_times[j].size() && start_times[j][b] < next) begin
        next = start_times[j][b];
      end
      if (c < clears.size() && clears[c] < next) begin
        next = clears[c];
      end
      if (next >= last) begin
        break;
      end
      if (c < clears.size() && clears[c] == next) begin
        flag = 0;
        c++;
        continue;
      end
      if (a < start_times[i].size() && start_times[i][a] == next) begin
        verdict = near_judgment(i, j, start_times[i][a]);
        a++;
      end else begin
        verdict = near_judgment(j, i, start_times[j][b]);
        b++;
      end
      if (verdict >= 0) begin
        flag = verdict[0];
      end
    end
    return flag;
  endfunction

  // Arrival of a sample at partition p, and of a frame start for the near flags. Starts well
  // behind the latest are folded into the flags, since no query reaches back that far, and
  // those that no later judgment can see are dropped.
  function automatic void note_arrival(int p, realtime clock_edge, int channel);
    realtime arrival;
    realtime horizon;
    arrival = core_edge_after(clock_edge + fifo_write_ns);
    arrivals[p].push_back(arrival);
    if (arrivals[p].size() > 8) begin
      void'(arrivals[p].pop_front());
    end
    if (channel != 0) begin
      return;
    end
    start_times[p].push_back(arrival);
    horizon = arrival - 24.0 * period_ns;
    if (horizon <= near_folded) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        near_flag[i][j] = near_at(i, j, horizon);
      end
    end
    near_folded = horizon;
    for (int q = 0; q < 4; q++) begin
      while (start_times[q].size() > 0 && start_times[q][0] < horizon - 8.5 * period_ns) begin
        void'(start_times[q].pop_front());
      end
      while (near_clears[q].size() > 0 && near_clears[q][0] < horizon) begin
        void'(near_clears[q].pop_front());
      end
    end
  endfunction

  // Time the near flag clear of a frame error on the sample launched at clock_edge. The flags
  // clear 2 cycles after the first core edge past its capture, while a frame start is judged 5
  // cycles after its own edge, so the clear is placed between the starts 3 and 2 cycles ahead.
  function automatic void note_near_clear(int p, realtime clock_edge);
    near_clears[p].push_back(core_edge_after(clock_edge + fifo_write_ns) - 2.5 * period_ns);
  endfunction

  function automatic void withdraw_arrivals(int p, realtime from);
    while (start_times[p].size() > 0 && start_times[p][$] > from) begin
      $display("[%0t] frame start of partition %0d at %0.1f ns withdrawn, its port was reset", $time, p,
               start_times[p][$]);
      void'(start_times[p].pop_back());
    end
    while (arrivals[p].size() > 0 && arrivals[p][$] > from) begin
      void'(arrivals[p].pop_back());
    end
  endfunction

  function automatic int relation_kind(int p, int r);
    pair_relation_t pair;
    pair = relation[(p < r) ? p : r][(p < r) ? r : p];
    if (pair_near(p, r)) begin
      return pair.count_lost ? RELATION_LOST : pair.count_known ? RELATION_NEAR : RELATION_OWN;
    end
    return pair.offset_lost ? RELATION_LOST : pair.offset_known ? RELATION_FAR : RELATION_OWN;
  endfunction

  // First frame that p takes on reference r for a given relation of the pair, from r's frame and
  // channel as p sees them
  function automatic int relation_start(int p, int r, int frame, int channel, pair_relation_t pair);
    bit zero;
    bit last;
    bit one;
    zero = frame == 0;
    last = frame == model[r].period - 1;
    one = frame == 1 && !last;
    if (pair_near(p, r) && pair.count_known) begin
      return count_start(coincident_frame(zero, last, one, channel >= 4),
                         (p < r) ? -pair.difference : pair.difference);
    end
    if (!pair_near(p, r) && pair.offset_known) begin
      return offset_start(reference_offset(pair.offset, p > r), zero, last, one);
    end
    return table_start(1'b1, r, frame, channel);
  endfunction

  // Values that a lost relation can hold, coded as 8 * reference + value: the far offset -2 to
  // +1 as 0 to 3, the near difference -1 to 1 as 0 to 2, or 4 for an unknown relation
  function automatic pair_relation_t assumed_pair(int p, int r, int value);
    pair_relation_t pair;
    pair = '{default: 0};
    if (value == 4) begin
      return pair;
    end
    if (pair_near(p, r)) begin
      pair.count_known = 1;
      pair.difference = value - 1;
    end else begin
      pair.offset_known = 1;
      pair.offset = value - 2;
    end
    return pair;
  endfunction

  // Whether a lost relation of p and r can hold a value of that coding
  function automatic bit lost_value(int p, int r, int value);
    if (pair_near(p, r)) begin
      return value != 3;
    end
    return far_values(relation[(p < r) ? p : r][(p < r) ? r : p])[value];
  endfunction

  // Partition that starts alone where no other is eligible: the lowest-numbered one that waits
  // and had a sample in the last 8 cycles, or -1 while a count with samples runs. A count that
  // has just started is not yet eligible, and the others wait for it. The choice is registered,
  // so it follows the counts one core cycle late.
  function automatic int lone_partition(int p, realtime clock_edge);
    realtime choice_edge;
    choice_edge = clock_edge - period_ns;
    for (int q = 0; q < 4; q++) begin
      if (q != p && (feed_active[q] || counted[q]) && !model[q].waiting && count_running(q, clock_edge, 0)
          && choice_edge - last_accept_at[q] < 8.0 * period_ns) begin
        return -1;
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (q == p || (feed_active[q] || counted[q]) && (model[q].waiting || !count_running(q, clock_edge, 0))
                    && sent_for_choice(q, clock_edge)) begin
        return q;
      end
    end
    return p;
  endfunction

  // Whether partition q had a sample in the 8 cycles that the lone choice seen by a decision
  // covers: from 4 cycles before the noted sample of channel 0 at clock_edge reaches its
  // partition to 3 cycles after. A sample that arrives later enters the choice too late.
  function automatic bit sent_for_choice(int q, realtime clock_edge);
    realtime noted;
    noted = core_edge_after(clock_edge + fifo_write_ns);
    foreach (arrivals[q][i]) begin
      if (arrivals[q][i] > noted - 4.5 * period_ns && arrivals[q][i] < noted + 3.5 * period_ns) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int table_start(bit found, int reference, int frame, int channel, int late = -1);
    if (!found) begin
      return period_start(1'b0, 1'b0, 1'b0, 1'b0);
    end
    return period_start(1'b1, frame == 0, frame == model[reference].period - 1,
                        (late < 0) ? channel >= 4 : late == 1);
  endfunction

  // Outcomes of a decision, one or two. On r's own bits, two come only where the reference's
  // sample of channel 3 or 4 reaches its partition within a core cycle of the point that the
  // decision compares, because the specification leaves the crossing of two ports that far apart
  // open. On a lost relation, every value it can hold is followed.
  task automatic period_starts(int p, realtime clock_edge, output int starts [2], output int outcomes,
                               output int assumed [2]);
    bit found;
    int reference;
    int frame;
    int channel;
    int shifted_frame;
    int shifted_channel;
    int kind;
    int start;
    starts = '{0, 0};
    outcomes = 1;
    assumed = '{-1, -1};
    if (!reference_seen(p, clock_edge, 0, found, reference, frame, channel)) begin
      if (check_mode[p] != MODE_IGNORE) begin
        fail($sformatf("partition %0d aligns to partition %0d, which the bench does not follow", p, reference));
      end
      return;
    end
    if (!found) begin
      starts[0] = (lone_partition(p, clock_edge) == p) ? 0 : -1;
      return;
    end
    if (channel >= 4 && (frame == 0 || frame == model[reference].period - 1) && !hypothesis_other) begin
      late_alignments[p]++;
    end
    if (!hypothesis_other) begin
      references_taken[p][reference]++;
      if (eligible_references(p, clock_edge) > 1) begin
        crowded_alignments[p]++;
      end
    end

    // Keep the relation where the top keeps one
    kind = relation_kind(p, reference);
    if (kind == RELATION_LOST && assumed_relation[p] >= 0 && assumed_relation[p] / 8 == reference) begin
      starts[0] = relation_start(p, reference, frame, channel, assumed_pair(p, reference, assumed_relation[p] % 8));
      return;
    end
    // A relation lost at a half-frame tie holds one of its values, or none where the take
    // that the tie decided found the other count in another frame
    if (kind == RELATION_LOST) begin
      for (int value = 0; value < 5; value++) begin
        if (lost_value(p, reference, value)) begin
          start = relation_start(p, reference, frame, channel, assumed_pair(p, reference, value));
          if (assumed[0] < 0) begin
            starts[0] = start;
            assumed[0] = 8 * reference + value;
          end else if (start != starts[0] && assumed[1] < 0) begin
            starts[1] = start;
            assumed[1] = 8 * reference + value;
            outcomes = 2;
          end else if (start != starts[0] && start != starts[1]) begin
            fail($sformatf("partition %0d aligns on a lost relation to partition %0d with three outcomes",
                           p, reference));
          end
        end
      end
      return;
    end
    if (kind != RELATION_OWN) begin
      starts[0] = relation_start(p, reference, frame, channel, relation[(p < reference) ? p : reference][(p < reference) ? reference : p]);
      return;
    end
    starts[0] = table_start(found, reference, frame, channel);
    for (int shift = -1; shift <= 1; shift += 2) begin
      void'(reference_seen(p, clock_edge, shift, found, reference, shifted_frame, shifted_channel));
      if (shifted_frame == frame && (shifted_channel >= 4) != (channel >= 4)
          && table_start(found, reference, shifted_frame, shifted_channel) != starts[0]) begin
        starts[1] = table_start(found, reference, shifted_frame, shifted_channel);
        outcomes = 2;
      end
    end
  endtask

  // Decisions taken on a reference in the second half of frame 0 or M-1
  int      late_alignments [4] = '{0, 0, 0, 0};

  // Decisions of each partition by the reference taken, and those with more than one eligible
  int      references_taken [4][4];
  int      crowded_alignments [4] = '{0, 0, 0, 0};

  function automatic int eligible_references(int p, realtime clock_edge);
    return $countones(eligible_others(p, clock_edge));
  endfunction

  // Noted sample of channel 0 whose decision is still to come
  bit      decision_due [4];
  realtime decision_clock [4];
  realtime decision_edge [4];

  // Decide for partition p before its first sample that reaches it 5 or more cycles after the
  // noted one, or before anything else that needs its count
  task automatic resolve_decision(int p);
    if (!decision_due[p]) begin
      return;
    end
    decision_due[p] = 0;
    near_view = core_edge_after(decision_clock[p] + fifo_write_ns);
    decide_partition(p);
    near_view = -1.0;
  endtask

  task automatic decide_partition(int p);
    int starts [2];
    int outcomes;
    int assumed [2];
    bit seen;
    if (!feed_active[p]) begin
      counted_decision(p, seen);
      if (!seen) begin
        return;
      end
    end
    period_starts(p, decision_clock[p], starts, outcomes, assumed);

    // A counted partition at a half-frame tie keeps one of the two relations, which the bench
    // follows as lost from here on. Its count is no longer followed, so the far ones can take
    // any value.
    if (outcomes > 1 && !feed_active[p]) begin
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          lose_relations((q < p) ? q : p, (q < p) ? p : q, 5'b11111);
        end
      end
      counted[p] = 0;
      $display("[%0t] partition %0d, not followed, aligns at a half-frame tie, both relations followed", $time, p);
      return;
    end
    if (outcomes > 1 && !forked[p]) begin
      fork_partition(p, assumed[0] >= 0);
      decide_hypothesis(p, starts[0]);
      if (assumed[0] >= 0) begin
        assumed_relation[p] = assumed[0];
      end
      swap_hypothesis(p);
      hypothesis_other = 1;
      decide_hypothesis(p, starts[1]);
      if (assumed[1] >= 0) begin
        assumed_relation[p] = assumed[1];
      end
      hypothesis_other = 0;
      swap_hypothesis(p);
      return;
    end
    decide_hypothesis(p, starts[0]);

    // Decide the second outcome again, since it can hold another value of a lost relation
    if (forked[p]) begin
      swap_hypothesis(p);
      hypothesis_other = 1;
      period_starts(p, decision_clock[p], starts, outcomes, assumed);
      decide_hypothesis(p, starts[0]);
      hypothesis_other = 0;
      swap_hypothesis(p);
    end
  endtask

  // Check that the bench sees the reference of a counted partition's decision. Where it does not,
  // the count is dropped, and the decision must keep a relation that the top holds. An enabled
  // partition that the bench does not follow can be the elder, unless the reference found is
  // related and that one is not.
  task automatic counted_decision(int p, output bit seen);
    bit          found;
    int          reference;
    int          frame;
    int          channel;
    logic [31:0] control;
    bit [3:0]    related;
    seen = reference_seen(p, decision_clock[p], 0, found, reference, frame, channel);
    control = control_at(decision_clock[p]);
    related = related_to(p);
    for (int q = 0; q < 4; q++) begin
      if (q != p && !feed_active[q] && !counted[q] && control[q] && !control[4 + q] && !control[8 + q]
          && (!found || !related[reference] || related[q])) begin
        seen = 0;
      end
    end
    if (!seen) begin
      counted[p] = 0;
      $display("[%0t] partition %0d, not followed, aligns on a count that the bench lost", $time, p);
      unseen_restart(p, decision_clock[p]);
    end
  endtask

  task automatic decide_hypothesis(int p, int start);
    if (!model[p].noted) begin
      return;
    end
    if (start == 1) begin
      model[p].decide(1'b1, 1'b1, 1'b0, 1'b1);
      ideal[p].decide(1'b1, 1'b1, 1'b0, 1'b1);
    end else if (start == 0) begin
      model[p].decide(1'b0, 1'b0, 1'b0, 1'b0);
      ideal[p].decide(1'b0, 1'b0, 1'b0, 1'b0);
    end else begin
      model[p].decide(1'b1, 1'b0, 1'b0, 1'b0);
      ideal[p].decide(1'b1, 1'b0, 1'b0, 1'b0);
    end
    if (!model[p].waiting) begin
      frame_start_at[p] = decision_clock[p];
      frame_start_number[p] = model[p].frame;
      running_from[p] = core_edge_after(decision_clock[p] + fifo_write_ns) + 6.0 * period_ns;
    end
    if (model_trace) begin
      $display("[%0t] partition %0d decides %0d for its sample of channel 0 at %0.1f ns", $time, p, start,
               decision_clock[p]);
    end
    watch_reference_flag(p);
  endtask

  // Exchange the two outcomes of partition p
  task automatic swap_hypothesis(int p);
    ecd_part_model held;
    axis_expect_t  queue [$];
    longint        z;
    bit            good;
    realtime       at;
    int            number;
    held = model[p];
    model[p] = other_model[p];
    other_model[p] = held;
    held = ideal[p];
    ideal[p] = other_ideal[p];
    other_ideal[p] = held;
    for (int c = 0; c < 8; c++) begin
      z = probe_z[p][c];
      probe_z[p][c] = other_probe_z[p][c];
      other_probe_z[p][c] = z;
      z = probe_ideal[p][c];
      probe_ideal[p][c] = other_probe_ideal[p][c];
      other_probe_ideal[p][c] = z;
      good = probe_good[p][c];
      probe_good[p][c] = other_probe_good[p][c];
      other_probe_good[p][c] = good;
      good = probe_ideal_good[p][c];
      probe_ideal_good[p][c] = other_probe_ideal_good[p][c];
      other_probe_ideal_good[p][c] = good;
      good = probe_free[p][c];
      probe_free[p][c] = other_probe_free[p][c];
      other_probe_free[p][c] = good;
    end
    at = plane_last[p];
    plane_last[p] = other_plane_last[p];
    other_plane_last[p] = at;
    at = frame_start_at[p];
    frame_start_at[p] = other_start_at[p];
    other_start_at[p] = at;
    at = running_from[p];
    running_from[p] = other_running_from[p];
    other_running_from[p] = at;
    number = frame_start_number[p];
    frame_start_number[p] = other_start_number[p];
    other_start_number[p] = number;
    number = assumed_relation[p];
    assumed_relation[p] = other_assumed_relation[p];
    other_assumed_relation[p] = number;
    swap_relations(p);
    for (int a = 4 * p; a < 4 * p + 4; a++) begin
      queue = expect_queue[a];
      expect_queue[a] = other_queue[a];
      other_queue[a] = queue;
    end
  endtask

  // Follow the second outcome beside the first from here on
  task automatic fork_partition(int p, bit relation_unseen);
    forked[p] = 1;
    other_model[p] = model[p].copy();
    other_ideal[p] = ideal[p].copy();
    other_probe_z[p] = probe_z[p];
    other_probe_ideal[p] = probe_ideal[p];
    other_probe_good[p] = probe_good[p];
    other_probe_ideal_good[p] = probe_ideal_good[p];
    other_probe_free[p] = probe_free[p];
    other_plane_last[p] = plane_last[p];
    other_start_at[p] = frame_start_at[p];
    other_running_from[p] = running_from[p];
    other_start_number[p] = frame_start_number[p];
    other_assumed_relation[p] = assumed_relation[p];
    for (int q = 0; q < 4; q++) begin
      int i;
      int j;
      if (q != p) begin
        i = (p < q) ? p : q;
        j = (p < q) ? q : p;
        if (forked[q]) begin
          lose_relations(i, j, far_values(relation[i][j]) | far_values(other_relation[i][j]));
        end
        other_relation[i][j] = relation[i][j];
      end
    end
    for (int a = 4 * p; a < 4 * p + 4; a++) begin
      other_queue[a] = expect_queue[a];
    end
    if (relation_unseen) begin
      $display("[%0t] partition %0d aligns on a relation taken at a half-frame tie, both values followed", $time, p);
    end else begin
      $display("[%0t] partition %0d sees the period reference at a boundary, both alignments followed", $time, p);
    end
  endtask

  // Keep the outcome that the design showed, with the rate counts of its windows
  task automatic settle_fork(int p, bit take_other);
    if (take_other) begin
      for (int a = 4 * p; a < 4 * p + 4; a++) begin
        foreach (expect_queue[a][i]) begin
          expected_total--;
          if (expect_queue[a][i].estimate >= rate_from) begin
            rate_expected--;
          end
        end
      end
      swap_hypothesis(p);
      for (int a = 4 * p; a < 4 * p + 4; a++) begin
        foreach (expect_queue[a][i]) begin
          expected_total++;
          if (expect_queue[a][i].estimate >= rate_from) begin
            rate_expected++;
          end
        end
      end
    end
    forked[p] = 0;
    assumed_relation[p] = -1;
    for (int a = 4 * p; a < 4 * p + 4; a++) begin
      other_queue[a].delete();
    end
    $display("[%0t] partition %0d took the %s alignment", $time, p, take_other ? "second" : "first");
  endtask

  task automatic partition_sample(int p, int channel, logic [13:0] data, logic [13:0] clean, bit gap,
                                  realtime launched);
    realtime clock_edge;
    clock_edge = launched - launch_delay(p);
    if (decision_due[p] && core_edge_after(clock_edge + fifo_write_ns) >= decision_edge[p] - 0.001) begin
      resolve_decision(p);
    end
    last_accept_at[p] = clock_edge;
    note_arrival(p, clock_edge, channel);
    if (gap) begin
      clear_reference_flag(p);
    end
    hypothesis_sample(p, channel, data, clean, gap, launched, clock_edge);
    if (forked[p]) begin
      swap_hypothesis(p);
      hypothesis_other = 1;
      hypothesis_sample(p, channel, data, clean, gap, launched, clock_edge);
      hypothesis_other = 0;
      swap_hypothesis(p);
    end
    if (channel == 0 && (model[p].noted || forked[p] && other_model[p].noted)) begin
      decision_due[p] = 1;
      decision_clock[p] = clock_edge;
      decision_edge[p] = core_edge_after(clock_edge + fifo_write_ns) + 5.0 * period_ns;
    end
  endtask

  task automatic hypothesis_sample(int p, int channel, logic [13:0] data, logic [13:0] clean, bit gap,
                                   realtime launched, realtime clock_edge);
    ecd_result_t result;
    ecd_result_t ideal_result;
    bit          dumped;
    bit          broken;
    broken = model[p].broken[channel] || gap;
    dumped = model[p].sample(channel, longint'($signed(data)), gap, 0, result);
    void'(ideal[p].sample(channel, longint'($signed(clean)), gap, 0, ideal_result));
    if (channel == 0 && !model[p].waiting) begin
      frame_start_at[p] = clock_edge;
      frame_start_number[p] = model[p].frame;
      if (model[p].frame == 0) begin
        take_relations(p, clock_edge, 1'b0);
      end
    end
    if (channel == 4 && !model[p].waiting && model[p].frame == 0) begin
      take_relations(p, clock_edge, 1'b1);
    end
    watch_reference_flag(p);
    if (dumped) begin
      if (model_trace) begin
        $display("[%0t] model p%0d c%0d In %0d Qn %0d z %0d good %0d th %0d w %0d %0d", $time, p, channel,
                 result.in_value, result.qn_value, result.z, result.good, model[p].theta[channel],
                 model[p].coef[channel][0], model[p].coef[channel][1]);
      end
      probe_z[p][channel] = result.z;
      probe_good[p][channel] = result.good;
      probe_ideal[p][channel] = ideal_result.z;
      probe_ideal_good[p][channel] = ideal_result.good;
      probe_free[p][channel] = sums_unknown[p] && broken;
      if (channel == 3 || channel == 7) begin
        plane_ready(p, channel / 4, launched + plane_delay_ns);
      end
    end
  endtask

  // Transform of one plane into its two axes
  task automatic plane_ready(int p, int half, realtime estimate);
    int plane;
    bit good;
    bit ideal_good;
    plane = 2 * p + half;
    if (half == 0) begin
      plane_last[p] = estimate;
    end
    if (!hypothesis_other) begin
      note_plane_read(plane, estimate);
    end
    if (model_trace) begin
      $display("[%0t] plane %0d read estimated at %0.1f ns", $time, plane, estimate);
    end
    good = 1'b1;
    ideal_good = 1'b1;
    for (int j = 0; j < 4; j++) begin
      good &= probe_good[p][4 * half + j];
      ideal_good &= probe_ideal_good[p][4 * half + j];
    end
    for (int k = 0; k < 2; k++) begin
      axis_expect_t entry;
      entry.axis = 2 * plane + k;
      for (int j = 0; j < 4; j++) begin
        entry.z[j] = 24'(probe_z[p][4 * half + j]);
        entry.ideal_z[j] = 24'(probe_ideal[p][4 * half + j]);
      end
      entry.probes_good = good;
      entry.ideal_probes_good = ideal_good;
      entry.estimate = estimate;
      entry.mode = check_mode[p];
      entry.free = 0;
      for (int j = 0; j < 4; j++) begin
        entry.free |= probe_free[p][4 * half + j];
      end
      if (entry.mode != MODE_IGNORE) begin
        expect_queue[entry.axis].push_back(entry);
        if (!hypothesis_other) begin
          expected_total++;
          if (estimate >= rate_from) begin
            rate_expected++;
          end
        end
      end
    end
  endtask

  // Reads that take the weight set from CONTROL, by the model's rule. The rule is given the
  // number of the take in place of the set, because the set is looked up from CONTROL only when
  // the word arrives.
  function automatic void note_plane_read(int plane, realtime at);
    if (set_rule.plane_read(plane, take_reads.size()) == take_reads.size()) begin
      take_reads.push_back(at);
    end
  endfunction

  function automatic bit take_read(realtime at);
    foreach (take_reads[i]) begin
      if (take_reads[i] > at - 0.01 && take_reads[i] < at + 0.01) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Weight set in use at a plane read: the one taken at the latest take
  function automatic int set_at(realtime at);
    realtime taken;
    taken = -1.0;
    foreach (take_reads[i]) begin
      if (take_reads[i] <= at) begin
        taken = take_reads[i];
      end
    end
    if (taken < 0.0) begin
      return 0;
    end
    return int'(control_at(taken) >> 13) & 3;
  endfunction

  // Fill in validity and values from the registers at the plane's read
  function automatic axis_expect_t resolved(axis_expect_t entry);
    logic [31:0] control;
    logic [63:0] word;
    longint      z [4];
    longint      ideal_z [4];
    int          set;
    int          other_set;
    control = control_at(entry.estimate);
    set = set_at(entry.estimate);
    other_set = set;
    if (!take_read(entry.estimate)) begin
      set = set_at(entry.estimate + read_order_ns);
      other_set = set_at(entry.estimate - read_order_ns);
    end
    for (int j = 0; j < 4; j++) begin
      z[j] = longint'($signed(entry.z[j]));
      ideal_z[j] = longint'($signed(entry.ideal_z[j]));
    end
    word = weight_at(16 * set + entry.axis, entry.estimate);
    entry.value = axis_value(z, word);
    entry.ideal_value = axis_value(ideal_z, word);
    word = weight_at(16 * other_set + entry.axis, entry.estimate);
    entry.other_value = axis_value(z, word);
    entry.other_ideal = axis_value(ideal_z, word);
    entry.either_set = other_set != set;
    entry.valid = control[12] && (entry.mode == MODE_LOOSE ? entry.ideal_probes_good : entry.probes_good);
    if (model_trace && entry.axis % 4 == 0) begin
      $display("[%0t] plane %0d read estimated at %0.1f ns, set %0d", $time, entry.axis / 2, entry.estimate, set);
    end
    return entry;
  endfunction

  // ---------------------------------------------------------------------
  // Packet checking

  // Whether a packet agrees with an expectation, by the checks below
  function automatic bit packet_matches(out_packet_t packet, axis_expect_t entry, int p);
    longint deviation;
    longint other_deviation;
    entry = resolved(entry);
    if (entry.mode == MODE_EXACT) begin
      return packet.valid == entry.valid && (entry.free || longint'(packet.value) == entry.value
             || entry.either_set && longint'(packet.value) == entry.other_value);
    end
    if (packet.received < settle_until[p]) begin
      return 1;
    end
    deviation = longint'(packet.value) - entry.ideal_value;
    other_deviation = entry.either_set ? longint'(packet.value) - entry.other_ideal : deviation;
    return packet.valid == entry.valid && (deviation * deviation <= loose_tolerance * loose_tolerance
           || other_deviation * other_deviation <= loose_tolerance * loose_tolerance);
  endfunction

  // Tell the two alignments of a forked partition apart by a packet
  task automatic judge_fork(out_packet_t packet, int p);
    bit first_fits;
    bit second_fits;
    first_fits = expect_queue[packet.axis].size() > 0 && packet_matches(packet, expect_queue[packet.axis][0], p);
    second_fits = other_queue[packet.axis].size() > 0 && packet_matches(packet, other_queue[packet.axis][0], p);
    if (first_fits && second_fits) begin
      void'(other_queue[packet.axis].pop_front());
    end else begin
      settle_fork(p, second_fits);
    end
  endtask

  task automatic check_packets();
    out_packet_t  packet;
    axis_expect_t entry;
    int           p;
    forever begin
      while (u_out.packet_queue.size() == 0) begin
        @(u_out.packet_taken);
      end
      packet = u_out.packet_queue.pop_front();
      p = packet.axis / 4;
      axis_arrival[packet.axis] = packet.received;
      if (packet.valid) begin
        valid_arrival[packet.axis] = packet.received;
        valid_seen[packet.axis]++;
      end else begin
        invalid_seen[packet.axis]++;
      end
      if (forked[p]) begin
        judge_fork(packet, p);
      end
      if (check_mode[p] == MODE_IGNORE && expect_queue[packet.axis].size() == 0) begin
        ignored_packets++;
        continue;
      end
      if (expect_queue[packet.axis].size() == 0) begin
        fail($sformatf("axis %0d packet at %0.1f ns with no window behind it", packet.axis, packet.received));
        continue;
      end
      entry = expect_queue[packet.axis].pop_front();
      entry = resolved(entry);
      matched_total++;
      if (entry.estimate >= rate_from) begin
        rate_matched++;
      end
      matched_recent.push_back(entry.estimate);
      if (matched_recent.size() > 256) begin
        void'(matched_recent.pop_front());
      end
      if (entry.mode == MODE_EXACT && set_watch) begin
        note_set_used(packet, entry);
      end
      if (entry.mode == MODE_EXACT) begin
        exact_compared++;
        if (entry.either_set && longint'(packet.value) == entry.other_value) begin
          entry.value = entry.other_value;
        end
        if (packet.valid != entry.valid || longint'(packet.value) != entry.value && !entry.free) begin
          fail($sformatf("axis %0d at %0.1f ns: got valid %0d value %0d, model valid %0d value %0d%s",
                         packet.axis, packet.received, packet.valid, packet.value, entry.valid, entry.value,
                         entry.free ? " (value free)" : ""));
        end
      end else if (entry.mode == MODE_LOOSE && packet.received >= settle_until[p]) begin
        longint deviation;
        loose_compared++;
        if (entry.either_set && (longint'(packet.value) - entry.other_ideal) ** 2
            < (longint'(packet.value) - entry.ideal_value) ** 2) begin
          entry.ideal_value = entry.other_ideal;
        end
        deviation = longint'(packet.value) - entry.ideal_value;
        if (deviation < 0) begin
          deviation = -deviation;
        end
        if (deviation > loose_worst) begin
          loose_worst = deviation;
        end
        if (model_trace) begin
          $display("[%0t] loose axis %0d deviation %0d of %0d", $time, packet.axis, deviation, entry.ideal_value);
        end
        if (packet.valid != entry.valid) begin
          fail($sformatf("axis %0d at %0.1f ns: valid %0d, expected %0d after settling",
                         packet.axis, packet.received, packet.valid, entry.valid));
        end else if (deviation > loose_tolerance) begin
          fail($sformatf("axis %0d at %0.1f ns: value %0d is %0d away from the ripple-free %0d",
                         packet.axis, packet.received, packet.value, deviation, entry.ideal_value));
        end
      end
    end
  endtask

  // Weight set of each exact axis word, from the two sets of a switch: the set, -1 where both
  // give the word's value and -2 where neither does
  typedef struct {
    realtime estimate;
    int      axis;
    int      set;
  } set_used_t;

  bit        set_watch = 0;
  int        watched_sets [2];
  set_used_t sets_used [$];

  task automatic note_set_used(out_packet_t packet, axis_expect_t entry);
    longint z [4];
    bit     fits [2];
    for (int j = 0; j < 4; j++) begin
      z[j] = longint'($signed(entry.z[j]));
    end
    for (int i = 0; i < 2; i++) begin
      fits[i] = axis_value(z, weight_at(16 * watched_sets[i] + entry.axis, entry.estimate)) == longint'(packet.value);
    end
    sets_used.push_back('{entry.estimate, entry.axis, (fits[0] && fits[1]) ? -1 : fits[0] ? watched_sets[0]
                                                      : fits[1] ? watched_sets[1] : -2});
  endtask

  // Every window older than the margin must have reached the bus
  task automatic check_missing(real margin_ns);
    for (int a = 0; a < 16; a++) begin
      if (expect_queue[a].size() > 0 && expect_queue[a][0].estimate < $realtime - margin_ns - 2000.0) begin
        fail($sformatf("axis %0d word of the window at %0.1f ns never left the chip",
                       a, expect_queue[a][0].estimate));
        expect_queue[a].delete();
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // SPI access layer
  //
  // Every access goes through one server process, so that the frame code is
  // elaborated once and not at each of the many call sites.

  typedef struct {
    bit          valid;
    bit          write;
    logic [14:0] addr;
    bit          error;
    bit          check_data;
    logic [31:0] data;
  } spi_expect_t;

  typedef enum int {
    OP_ISSUE,
    OP_FAST,
    OP_WRITE_CHECKED,
    OP_READ,
    OP_FLUSH,
    OP_TRANSFER,
    OP_FRAME
  } spi_kind_t;

  typedef struct {
    spi_kind_t   kind;
    bit          write;
    logic [14:0] addr;
    logic [31:0] data;
    real         gap_ns;
    spi_expect_t outcome;
    int          edges;
    logic [47:0] response;
  } spi_op_t;

  typedef struct {
    bit          write;
    logic [14:0] addr;
    logic [31:0] data;
    spi_expect_t outcome;
  } journal_entry_t;

  spi_expect_t    spi_pending = '{default: 0};
  realtime        bist_issued = 0.0;
  logic [47:0]    spi_response;
  realtime        spi_issued = -1.0e9;
  real            spi_lead_ns = 80.0;
  int             spi_retries = 0;
  journal_entry_t spi_journal [$];
  spi_op_t        spi_queue [$];
  spi_op_t        spi_result;
  int             spi_requested = 0;
  int             spi_completed = 0;
  event           spi_kick;
  bit             spi_trace = 0;
  int             fast_gap_cycles = 40;
  event           spi_done;

  function automatic real deadline_ns();
    return 316.0 * period_ns;
  endfunction

  // Client side: hand one operation to the server and wait for it
  task automatic spi_do(inout spi_op_t op);
    int ticket;
    spi_queue.push_back(op);
    spi_requested++;
    ticket = spi_requested;
    -> spi_kick;
    while (spi_completed < ticket) begin
      @(spi_done);
    end
    op = spi_result;
  endtask

  function automatic spi_op_t spi_op(spi_kind_t kind, bit write, logic [14:0] addr, logic [31:0] data);
    spi_op_t op;
    op.kind = kind;
    op.gap_ns = 0.0;
    op.edges = 48;
    op.response = '0;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.outcome = '{default: 0};
    return op;
  endfunction

  // Compare a response with what the previous access must return
  task automatic check_response(input logic [47:0] response);
    if (!spi_pending.valid || !response[47]) begin
      return;
    end
    if (response[46] != spi_pending.error) begin
      fail($sformatf("%s of 0x%04h: error bit %0d, expected %0d",
                     spi_pending.write ? "write" : "read", spi_pending.addr, response[46], spi_pending.error));
    end
    if (spi_pending.write && response[31:0] != 32'h0) begin
      fail($sformatf("write of 0x%04h answered with data 0x%08h", spi_pending.addr, response[31:0]));
    end
    if (!spi_pending.write && spi_pending.check_data && response[31:0] !== spi_pending.data) begin
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h",
                     spi_pending.addr, response[31:0], spi_pending.data));
    end
  endtask

  // Issue one access, at least gap_ns after the previous issue
  task automatic server_issue(input bit write, input logic [14:0] addr, input logic [31:0] data,
                              input real gap_ns, input spi_expect_t next);
    realtime wait_ns;
    wait_ns = spi_issued + gap_ns - ($realtime + spi_lead_ns);
    if (wait_ns > 0.0) begin
      #(wait_ns);
    end
    control_armed = write && addr == REG_CONTROL;
    control_armed_value = data;
    u_spi.transfer({write, addr, data}, spi_lead_ns, spi_response);
    control_armed = 0;
    spi_issued = u_spi.issue_time;

    // Record a CONTROL write at its issue, unless the frame found the previous access running
    if (write && addr == REG_CONTROL && spi_response[47]) begin
      control_history.push_back('{spi_issued, data});
    end
    if (write && addr == REG_BIST_START && spi_response[47]) begin
      bist_issued = spi_issued;
    end
    if (spi_trace) begin
      $display("[%0t] spi %s 0x%04h 0x%08h -> done %0d error %0d data 0x%08h", $time, write ? "write" : "read ",
               addr, data, spi_response[47], spi_response[46], spi_response[31:0]);
    end
    check_response(spi_response);
    spi_pending = next;
    spi_pending.valid = 1;
    spi_pending.write = write;
    spi_pending.addr = addr;
  endtask

  // Fetch the response of the last access with a harmless read, late enough that it must be done
  task automatic server_flush();
    spi_expect_t next;
    logic [14:0] previous;
    next = '{default: 0};
    next.check_data = 1;
    next.data = scratch_value;
    previous = spi_pending.addr;
    server_issue(1'b0, REG_SCRATCH, 32'h0, deadline_ns(), next);
    if (!spi_response[47]) begin
      fail($sformatf("access to 0x%04h not done after 300 core cycles", previous));
    end
    spi_journal.delete();
  endtask

  // Access at a short gap. A frame that finds the previous access still running
  // may or may not have issued its own, so the recent accesses are repeated.
  task automatic server_fast(input bit write, input logic [14:0] addr, input logic [31:0] data,
                             input spi_expect_t next);
    bit             was_pending;
    journal_entry_t replay [$];
    was_pending = spi_pending.valid;
    server_issue(write, addr, data, $itor(fast_gap_cycles) * period_ns, next);
    spi_journal.push_back('{write, addr, data, next});
    if (spi_journal.size() > 3) begin
      void'(spi_journal.pop_front());
    end
    if (was_pending && !spi_response[47]) begin
      spi_retries++;
      replay = spi_journal;
      spi_pending.valid = 0;
      server_flush();
      foreach (replay[i]) begin
        server_issue(replay[i].write, replay[i].addr, replay[i].data, deadline_ns(), replay[i].outcome);
        server_flush();
      end
    end
  endtask

  // Server process
  initial begin
    spi_op_t op;
    forever begin
      while (spi_queue.size() == 0) begin
        @(spi_kick);
      end
      op = spi_queue.pop_front();
      case (op.kind)
        OP_ISSUE: begin
          server_issue(op.write, op.addr, op.data, op.gap_ns, op.outcome);
        end
        OP_FAST: begin
          server_fast(op.write, op.addr, op.data, op.outcome);
        end
        OP_WRITE_CHECKED: begin
          server_issue(1'b1, op.addr, op.data, deadline_ns(), op.outcome);
          server_flush();
        end
        OP_READ: begin
          server_issue(1'b0, op.addr, 32'h0, deadline_ns(), op.outcome);
          spi_pending.valid = 0;
          server_flush();
        end
        OP_FLUSH: begin
          server_flush();
        end
        OP_TRANSFER: begin
          u_spi.transfer({op.write, op.addr, op.data}, spi_lead_ns, spi_response);
        end
        default: begin
          u_spi.frame({op.write, op.addr, op.data}, op.edges, spi_lead_ns, spi_response);
        end
      endcase
      op.response = spi_response;
      spi_result = op;
      spi_completed++;
      -> spi_done;
    end
  end

  // Client tasks
  task automatic spi_issue(input bit write, input logic [14:0] addr, input logic [31:0] data,
                           input real gap_ns, input spi_expect_t next);
    spi_op_t op;
    op = spi_op(OP_ISSUE, write, addr, data);
    op.gap_ns = gap_ns;
    op.outcome = next;
    spi_do(op);
  endtask

  task automatic spi_flush(output logic [47:0] response);
    spi_op_t op;
    op = spi_op(OP_FLUSH, 1'b0, REG_SCRATCH, 32'h0);
    spi_do(op);
    response = op.response;
  endtask

  task automatic spi_write_checked(input logic [14:0] addr, input logic [31:0] data, input bit error);
    spi_op_t op;
    op = spi_op(OP_WRITE_CHECKED, 1'b1, addr, data);
    op.outcome.error = error;
    spi_do(op);
  endtask

  // Posted write, checked by the next frame
  task automatic spi_write(input logic [14:0] addr, input logic [31:0] data);
    spi_op_t op;
    op = spi_op(OP_FAST, 1'b1, addr, data);
    spi_do(op);
  endtask

  task automatic spi_expect_write_error(input logic [14:0] addr, input logic [31:0] data);
    spi_op_t op;
    op = spi_op(OP_FAST, 1'b1, addr, data);
    op.outcome.error = 1;
    spi_do(op);
  endtask

  // Read checked by the next frame
  task automatic spi_check(input logic [14:0] addr, input logic [31:0] expected, input bit error);
    spi_op_t op;
    op = spi_op(OP_FAST, 1'b0, addr, 32'h0);
    op.outcome.check_data = 1;
    op.outcome.data = expected;
    op.outcome.error = error;
    spi_do(op);
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [31:0] data, output bit error);
    spi_op_t op;
    op = spi_op(OP_READ, 1'b0, addr, 32'h0);
    spi_do(op);
    data = op.response[31:0];
    error = op.response[46];
  endtask

  task automatic spi_expect(input logic [14:0] addr, input logic [31:0] expected, input bit error,
                            input string what);
    logic [31:0] data;
    bit          got_error;
    spi_read(addr, data, got_error);
    if (got_error != error || data !== expected) begin
      fail($sformatf("%s: read of 0x%04h gave 0x%08h error %0d, expected 0x%08h error %0d",
                     what, addr, data, got_error, expected, error));
    end
  endtask

  // Raw frames, with the master's own timing checks
  task automatic spi_transfer(input logic [47:0] mosi, output logic [47:0] miso);
    spi_op_t op;
    op = spi_op(OP_TRANSFER, mosi[47], mosi[46:32], mosi[31:0]);
    spi_do(op);
    miso = op.response;
  endtask

  task automatic spi_frame(input logic [47:0] mosi, input int edges, output logic [47:0] miso);
    spi_op_t op;
    op = spi_op(OP_FRAME, mosi[47], mosi[46:32], mosi[31:0]);
    op.edges = edges;
    spi_do(op);
    miso = op.response;
  endtask

  // Forget the response chain, as after rst_n
  task automatic spi_forget();
    spi_pending = '{default: 0};
    u_spi.issued_previous = 0;
    spi_journal.delete();
  endtask

  // ---------------------------------------------------------------------
  // Register helpers that keep the mirror

  task automatic control_write(input logic [31:0] value);
    control_value = value;
    spi_write(REG_CONTROL, value);
  endtask

  task automatic control_write_checked(input logic [31:0] value);
    logic [47:0] response;
    control_value = value;
    spi_issue(1'b1, REG_CONTROL, value, deadline_ns(), '{default: 0});
    spi_flush(response);
    if (model_trace) begin
      $display("[%0t] CONTROL 0x%08h issued at %0.1f ns", $time, value, u_spi.issue_time);
    end
  endtask

  // Control write issued at a chosen time, for changes during traffic
  task automatic control_write_at(input realtime target, input logic [31:0] value);
    spi_wait_issue(target);
    control_write_checked(value);
  endtask

  task automatic spi_wait_issue(input realtime target);
    realtime start;
    start = target - spi_lead_ns - 47.0 * u_spi.period_ns - u_spi.period_ns / 2.0;
    if (start > $realtime) begin
      #(start - $realtime);
    end
    spi_issued = -1.0e9;
  endtask

  task automatic part_write(input int p, input int addr, input logic [31:0] data);
    spi_write(15'(part_base(p) + addr), data);
    model[p].write_reg(addr, data);
    ideal[p].write_reg(addr, data);
    ideal[p].control[0] = 1'b0;
    model[p].derived();
    ideal[p].derived();
  endtask

  task automatic part_write_checked(input int p, input int addr, input logic [31:0] data);
    logic [47:0] response;
    spi_issue(1'b1, 15'(part_base(p) + addr), data, deadline_ns(), '{default: 0});
    model[p].write_reg(addr, data);
    ideal[p].write_reg(addr, data);
    ideal[p].control[0] = 1'b0;
    model[p].derived();
    ideal[p].derived();
    spi_flush(response);
  endtask

  task automatic part_expect(input int p, input int addr, input logic [31:0] expected, input string what);
    spi_expect(15'(part_base(p) + addr), expected, 1'b0, what);
  endtask

  task automatic weight_write(input int index, input logic [63:0] word);
    spi_write(WEIGHT_BASE + 15'(2 * index + 1), word[63:32]);
    spi_write(WEIGHT_BASE + 15'(2 * index), word[31:0]);
    weight_word[index] = word;
    weight_history.push_back('{spi_issued, index, word});
  endtask

  // ---------------------------------------------------------------------
  // Chip reset

  // Run the clocks with rst_n high before the first reset. From a zero start state the reset
  // synchronizers' outputs are already low, and the partitions then see no reset edge at all.
  task automatic settle_before_reset();
    if ($realtime < 100.0) begin
      #(100.0 - $realtime);
    end else begin
      #(1.0);
    end
  endtask

  task automatic chip_reset(input real length_ns);
    u_out.rearm();
    u_spi.check_enable = 0;
    settle_before_reset();
    rst_n_drive = 1'b0;
    #(length_ns);
    rst_n_drive = 1'b1;
    mirror_chip_reset();
    spi_forget();
    u_spi.check_enable = 1;
    core_cycles(4);
    u_out.arm();
  endtask

  longint packets_at_reset = 0;
  logic [31:0] status_base = 32'h0;

  // Zero every memory and check the result
  task automatic run_bist(input logic [12:0] expected = '0);
    logic [31:0] status;
    bit          error;
    realtime     started;
    spi_write_checked(REG_BIST_START, 32'h1, 1'b0);
    started = $realtime;
    do begin
      spi_read(REG_STATUS, status, error);
      if ($realtime - started > 400000.0) begin
        fail("BIST did not finish within 400 us");
        break;
      end
    end while (!status[17]);
    if (status[16]) begin
      fail("BIST busy and done together");
    end
    spi_expect(REG_BIST_RESULT, 32'(expected), 1'b0, "BIST_RESULT after BIST");
    for (int p = 0; p < 4; p++) begin
      model[p].bist();
      ideal[p].bist();
      clear_reference_flag(p);
      decision_due[p] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      weight_word[i] = '0;
      weight_history.push_back('{$realtime, i, 64'h0});
    end
    control_value[12] = 1'b0;
    control_history.push_back('{$realtime, control_value});
    status_base = 32'h0002_0000;
    $display("[%0t] BIST done in %0.1f us", $time, ($realtime - started) / 1000.0);
  endtask

  // Instance path part of the SRAM behind a BIST_RESULT bit
  function automatic string sram_path(int index);
    string tables [3] = '{"u_carrier_table", "u_segment_table", "u_temperature_table"};
    if (index == 12) begin
      return "u_transform.u_weight_sram.";
    end
    return $sformatf("u_part%0d.%s.", index / 3, tables[index % 3]);
  endfunction

  // Break one word of each SRAM whose BIST_RESULT bit is set; a zero mask mends them all
  task automatic break_srams(input logic [12:0] mask);
    ecd_sram_fault_pkg::broken.delete();
    for (int i = 0; i < 13; i++) begin
      if (mask[i]) begin
        ecd_sram_fault_pkg::broken.push_back(sram_path(i));
      end
    end
    ecd_sram_fault_pkg::placed = 0;
    -> ecd_sram_fault_pkg::changed;
    #(1.0);
    if (ecd_sram_fault_pkg::placed != ecd_sram_fault_pkg::broken.size()) begin
      fail($sformatf("%0d of %0d SRAM models found to break for mask 0x%04h",
                     ecd_sram_fault_pkg::placed, ecd_sram_fault_pkg::broken.size(), mask));
    end
  endtask

  // ---------------------------------------------------------------------
  // Stimulus set-up

  int signal_frames = 16;

  // Carrier table value of address a
  function automatic logic [31:0] carrier_word(int a);
    real    angle;
    int     cosv;
    int     sinv;
    angle = 6.283185307179586 * $itor(a) / 256.0;
    cosv = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
    sinv = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
    return {16'(cosv), 16'(sinv)};
  endfunction

  // Segment words of a partition share their upper half, so that it is written once. Each
  // segment starts where the one below it ends, so that a small change of In moves z a little.
  function automatic logic [63:0] segment_word(int p, int channel, int segment);
    int c3;
    int c2;
    int c1;
    int c0;
    c3 = -120 + 3 * p;
    c2 = 300 - 40 * p;
    c1 = 9000 + 300 * channel + 50 * p;
    c0 = -400 * channel + 30 * p;
    for (int s = 0; s < segment; s++) begin
      c0 += c3 + c2 + c1;
      c1 += 500;
    end
    return {16'(c3), 16'(c2), 16'(c1), 16'(c0)};
  endfunction

  function automatic logic [31:0] temperature_word(int p, int channel, int index);
    logic [15:0] gain;
    logic [15:0] offset;
    gain = 16'(4096 + 96 * channel - 64 * index + 16 * p);
    offset = 16'(25 * channel - 90 + 7 * index);
    return {gain, offset};
  endfunction

  // Weight words of a set share their upper half (probes 2 and 3)
  function automatic logic [63:0] weights_of(int set, int axis);
    logic [15:0] w [4];
    w[3] = 16'(-4096 + 512 * set);
    w[2] = 16'(3072 - 301 * set);
    if (axis % 2 == 0) begin
      w[0] = 16'(8192 + 37 * axis - 700 * set);
      w[1] = 16'(-2048 + 11 * axis);
    end else begin
      w[0] = 16'(1024 - 29 * axis);
      w[1] = 16'(8192 - 13 * axis + 500 * set);
    end
    return {w[3], w[2], w[1], w[0]};
  endfunction

  // Table addresses that frame f of a window reads at channel phase 0
  function automatic int frame_address(int f, int period);
    return (carrier_phase(f, period) >> 8) & 255;
  endfunction

  // Load the words that the probe signals reach; a negative spread loads carrier word 0 alone
  task automatic load_partition_tables(int p, int period, int spread, int segments, bit all_temperatures);
    bit          loaded [256];
    logic [63:0] word;
    for (int a = 0; a < 256; a++) begin
      loaded[a] = 0;
    end
    if (spread < 0) begin
      part_write(p, P_CARRIER, carrier_word(0));
    end else begin
      for (int f = 0; f < period; f += (period > 16 && spread == 0) ? period / 16 : 1) begin
        for (int d = -spread; d <= spread; d++) begin
          int a;
          a = (frame_address(f, period) + d) & 255;
          if (!loaded[a]) begin
            loaded[a] = 1;
            part_write(p, P_CARRIER + a, carrier_word(a));
          end
        end
      end
    end
    word = segment_word(p, 0, 0);
    part_write(p, P_SEGMENT + 1, word[63:32]);
    for (int c = 0; c < 8; c++) begin
      for (int seg = 0; seg < segments; seg++) begin
        word = segment_word(p, c, seg);
        part_write(p, P_SEGMENT + 2 * (32 * c + seg), word[31:0]);
      end
    end
    for (int c = 0; c < 8; c++) begin
      part_write(p, P_TEMPERATURE + 32 * c + (all_temperatures ? c : 0),
                 temperature_word(p, c, all_temperatures ? c : 0));
    end
  endtask

  task automatic load_weights(int set);
    logic [63:0] word;
    word = weights_of(set, 0);
    spi_write(WEIGHT_BASE + 15'(2 * (16 * set) + 1), word[63:32]);
    weight_hold = word[63:32];
    for (int axis = 0; axis < 16; axis++) begin
      word = weights_of(set, axis);
      spi_write(WEIGHT_BASE + 15'(2 * (16 * set + axis)), word[31:0]);
      weight_word[16 * set + axis] = word;
      weight_history.push_back('{spi_issued, 16 * set + axis, word});
    end
  endtask

  // Probe signals of one port
  // Probe signals of one port: a carrier per channel on a common offset, amplitude in percent
  task automatic set_signal(int p, int period, int ripple, int noise, int offset, int scale);
    for (int c = 0; c < 8; c++) begin
      int amplitude;
      int phase;
      int level;
      amplitude = (2600 + 650 * c + 90 * p) * scale / 100;
      phase = 14 * c + 5 * p;
      level = offset + 40 * (c - 3);
      case (p)
        0: begin u_adc0.amplitude[c] = amplitude; u_adc0.carrier_phase[c] = phase; u_adc0.offset[c] = level; end
        1: begin u_adc1.amplitude[c] = amplitude; u_adc1.carrier_phase[c] = phase; u_adc1.offset[c] = level; end
        2: begin u_adc2.amplitude[c] = amplitude; u_adc2.carrier_phase[c] = phase; u_adc2.offset[c] = level; end
        default: begin u_adc3.amplitude[c] = amplitude; u_adc3.carrier_phase[c] = phase; u_adc3.offset[c] = level; end
      endcase
    end
    case (p)
      0: begin u_adc0.signal_frames = period; u_adc0.ripple_amplitude = ripple; u_adc0.noise_amplitude = noise; end
      1: begin u_adc1.signal_frames = period; u_adc1.ripple_amplitude = ripple; u_adc1.noise_amplitude = noise; end
      2: begin u_adc2.signal_frames = period; u_adc2.ripple_amplitude = ripple; u_adc2.noise_amplitude = noise; end
      default: begin u_adc3.signal_frames = period; u_adc3.ripple_amplitude = ripple; u_adc3.noise_amplitude = noise; end
    endcase
  endtask

  task automatic set_markers(int p, bit on);
    case (p)
      0: u_adc0.markers_on = on;
      1: u_adc1.markers_on = on;
      2: u_adc2.markers_on = on;
      default: u_adc3.markers_on = on;
    endcase
  endtask

  task automatic set_logging(int p, bit on);
    case (p)
      0: begin u_adc0.logging = on; u_adc0.log_queue.delete(); end
      1: begin u_adc1.logging = on; u_adc1.log_queue.delete(); end
      2: begin u_adc2.logging = on; u_adc2.log_queue.delete(); end
      default: begin u_adc3.logging = on; u_adc3.log_queue.delete(); end
    endcase
  endtask

  // Start the ADC clocks near one random phase, port p one ADC period after port p-1 by default,
  // so that the frame starts of any two ports lie 10 to 30 ns apart, or 50 to 70, clear of the
  // offsets at which an alignment depends on a crossing (0 and 40 ns). +adc_stagger_ns=0 starts
  // the frames together instead, where the planes of all four ports queue at the transform.
  // Every edge lies 0.1 ns off the 0.2 ns grid of the core clock edges, which avoids races
  // between the two clocks.
  real tie_ns;

  task automatic start_adc_clocks();
    real base;
    real stagger;
    real phase [4];
    real launch [4];
    stagger = 10.0;
    void'($value$plusargs("adc_stagger_ns=%f", stagger));
    base = 3.3 + 0.2 * $itor($urandom_range(35));
    for (int p = 0; p < 4; p++) begin
      phase[p] = base + 0.2 * $itor($urandom_range(7)) + $itor(p) * stagger;
      launch[p] = 1.0 + $itor($urandom_range(3500)) / 1000.0;
    end

    // Run ADC 3 exactly in step with ADC 2 for the port pair check
    if (test_name == "frame") begin
      phase[3] = phase[2];
      launch[3] = launch[2];
    end

    // Run port 1 half a frame after port 0 with the same launch delay, so that each alignment
    // of partitions 0 and 1 to each other meets the crossing. Ports 2 and 3 stay clear of it.
    // The reference run takes the same clocks for its tie scenarios.
    if (test_name == "tie" || test_name == "tie_near" || test_name == "reference") begin
      tie_ns = 40.4;
      void'($value$plusargs("tie_ns=%f", tie_ns));
      phase[1] = phase[0] + tie_ns;
      launch[1] = launch[0];
      phase[2] = phase[0] + 20.0;
      phase[3] = phase[0] + 30.0;
    end

    // Start the reference run with the frames of port 3 three ADC periods later, 19.6 ns after
    // port 1. The tie scenarios move them back by whole periods, since a clock phase is fixed.
    if (test_name == "reference") begin
      phase[3] = phase[0] + 60.0;
    end

    // Run port 2 with port 0, so that their frame starts reach the top in the same core cycle
    // and partition 2 aligns on partition 0 by their count difference
    if (test_name == "tie_near") begin
      phase[2] = phase[0];
      launch[2] = launch[0];
    end

    // Place ports at given offsets after port 0, with its launch delay
    for (int p = 1; p < 4; p++) begin
      real offset;
      if ($value$plusargs($sformatf("port%0d_ns=%%f", p), offset)) begin
        phase[p] = phase[0] + offset;
        launch[p] = launch[0];
      end
    end

    // Keep the ports exactly one ADC period apart for the probe store check, so that a sample
    // of channel c + 2 at one port crosses in the same cycle as channel c two ports further on
    if (test_name == "planes") begin
      for (int p = 1; p < 4; p++) begin
        phase[p] = phase[0] + 10.0 * $itor(p);
        launch[p] = launch[0];
      end
    end

    u_adc0.start_clock(phase[0], launch[0]);
    u_adc1.start_clock(phase[1], launch[1]);
    u_adc2.start_clock(phase[2], launch[2]);
    u_adc3.start_clock(phase[3], launch[3]);
  endtask

  // Run every ADC clock at one period from its next edge, as on a shared ADC clock
  task automatic set_adc_period(real ns);
    adc_period_ns = ns;
    fifo_write_ns = 2.0 * ns;
    u_adc0.clock_period_ns = ns;
    u_adc1.clock_period_ns = ns;
    u_adc2.clock_period_ns = ns;
    u_adc3.clock_period_ns = ns;
  endtask

  // Place the frames of port p offset_ns after those of port 0, while the port is closed. The
  // rising edges of ADC clock p move first, then the slot that its next sample takes.
  task automatic place_frames(int p, real offset_ns);
    realtime next_launch;
    int      slot;
    case (p)
      1: u_adc1.place_edges(u_adc0.last_rise_ns, offset_ns);
      2: u_adc2.place_edges(u_adc0.last_rise_ns, offset_ns);
      3: u_adc3.place_edges(u_adc0.last_rise_ns, offset_ns);
      default: ;
    endcase
    @(posedge core_clk);
    case (p)
      1: next_launch = u_adc1.last_launch_ns - u_adc1.launch_ns;
      2: next_launch = u_adc2.last_launch_ns - u_adc2.launch_ns;
      default: next_launch = u_adc3.last_launch_ns - u_adc3.launch_ns;
    endcase
    next_launch += adc_period_ns - (u_adc0.last_launch_ns - u_adc0.launch_ns + adc_period_ns) - offset_ns;
    slot = (u_adc0.slot + 64 + $rtoi($floor(next_launch / adc_period_ns + 0.5))) % 8;
    case (p)
      1: u_adc1.slot = slot;
      2: u_adc2.slot = slot;
      default: u_adc3.slot = slot;
    endcase
  endtask

  function automatic realtime frame_edge(int p);
    case (p)
      0: return u_adc0.next_frame_edge();
      1: return u_adc1.next_frame_edge();
      2: return u_adc2.next_frame_edge();
      default: return u_adc3.next_frame_edge();
    endcase
  endfunction

  // Place the frames of port p offset_ns after those of port 0, with port 0's launch delay,
  // while the port is closed. The slot is set only after a sample has left on the moved edges,
  // since the next frame edge of a port is known from its last launch.
  task automatic place_port(int p, real offset_ns);
    realtime last_edge;
    int      ahead;
    case (p)
      1: begin u_adc1.launch_ns = u_adc0.launch_ns; u_adc1.place_edges(u_adc0.last_rise_ns, offset_ns); end
      2: begin u_adc2.launch_ns = u_adc0.launch_ns; u_adc2.place_edges(u_adc0.last_rise_ns, offset_ns); end
      default: begin u_adc3.launch_ns = u_adc0.launch_ns; u_adc3.place_edges(u_adc0.last_rise_ns, offset_ns); end
    endcase
    #(u_adc0.launch_ns + 0.5);
    case (p)
      1: last_edge = u_adc1.last_launch_ns - u_adc1.launch_ns;
      2: last_edge = u_adc2.last_launch_ns - u_adc2.launch_ns;
      default: last_edge = u_adc3.last_launch_ns - u_adc3.launch_ns;
    endcase

    // Samples from the last edge to the first one in place for slot 0, 1 to 8
    ahead = (($rtoi($floor((frame_edge(0) + offset_ns - last_edge) / adc_period_ns + 0.5)) - 1) % 8 + 8) % 8 + 1;
    case (p)
      1: u_adc1.slot = (9 - ahead) % 8;
      2: u_adc2.slot = (9 - ahead) % 8;
      default: u_adc3.slot = (9 - ahead) % 8;
    endcase
  endtask

  // Frame positions of ports 1 to 3 after port 0, within one frame
  function automatic string frame_positions();
    string line;
    real   offset;
    line = "";
    for (int p = 1; p < 4; p++) begin
      offset = frame_edge(p) - frame_edge(0);
      offset -= 8.0 * adc_period_ns * $floor(offset / (8.0 * adc_period_ns) + 0.001);
      line = {line, $sformatf(" %0.1f", offset)};
    end
    return line;
  endfunction

  // Partition settings used by the value checks
  typedef struct {
    int period;
    int adapt;
    int track;
    int mu;
    int gain;
    int lock;
    int phase;
    bit temperatures;
    bit default_end;
  } part_setup_t;

  part_setup_t setup [4];

  task automatic configure_partition(int p);
    part_write(p, P_PERIOD, 32'(setup[p].period));
    if (!setup[p].default_end) begin
      part_write(p, P_WINDOW_END, 32'((p + 1) * setup[p].period / 4 - 1));
    end
    if (setup[p].mu != 8 || write_defaults) begin
      part_write(p, P_STEP, 32'(setup[p].mu));
    end
    if (setup[p].gain != 12 || write_defaults) begin
      part_write(p, P_LOOP_GAIN, 32'(setup[p].gain));
    end
    if (setup[p].lock != 32'h100 || write_defaults) begin
      part_write(p, P_LOCK_LIMIT, 32'(setup[p].lock));
    end
    if (setup[p].phase != 0) begin
      for (int c = 0; c < 8; c++) begin
        part_write(p, P_PHASE + c, 32'(setup[p].phase));
      end
    end
    if (setup[p].temperatures) begin
      for (int c = 0; c < 8; c++) begin
        part_write(p, P_TEMP_INDEX + c, 32'(c));
      end
    end
    part_write(p, P_CONTROL, 32'(setup[p].adapt | (setup[p].track << 1) | 4));
  endtask

  // Start the value checks of a port whose partition is set up and idle
  task automatic open_port(int p, int mode);
    set_markers(p, 0);
    feed_active[p] = 0;
    sums_unknown[p] = 0;
    control_value[p] = 1'b1;
    control_write(control_value);
    core_cycles(2);
    #(300.0);
    set_logging(p, 1);
    expect_slot[p] = 0;
    waiting_marker[p] = 1;
    gap_pending[p] = 1;
    check_mode[p] = mode;
    feed_active[p] = 1;
    align_signal(p);
    set_markers(p, 1);
  endtask

  // Frame that partition p's count holds from a frame start at which its reference r shows the
  // given frame and channel, by their relation where the top holds one, and by the nearest
  // frame start elsewhere. A count that waits for frame 0 or 1 then holds the same frame.
  function automatic int aligned_frame(int p, int r, int frame, int channel);
    pair_relation_t pair;
    int             first;
    pair = relation[(p < r) ? p : r][(p < r) ? r : p];
    first = (channel >= 4) ? frame + 1 : frame;
    case (relation_kind(p, r))
      RELATION_NEAR: first += (p < r) ? -pair.difference : pair.difference;
      RELATION_FAR: first = frame - reference_offset(pair.offset, p > r);
      default: ;
    endcase
    return (first + model[r].period) % model[r].period;
  endfunction

  // Number the first signal frame as the count will, so that the carrier phases of the tests
  // hold whichever frame of the period reference the partition aligns to. One process numbers
  // every port, so that the choice of reference is elaborated once and not at each of the many
  // places that open a port.
  int   align_queue [$];
  int   align_requested = 0;
  int   align_completed = 0;
  event align_kick;
  event align_done;

  task automatic align_signal(int p);
    int ticket;
    align_queue.push_back(p);
    align_requested++;
    ticket = align_requested;
    -> align_kick;
    while (align_completed < ticket) begin
      @(align_done);
    end
  endtask

  initial begin
    forever begin
      while (align_queue.size() == 0) begin
        @(align_kick);
      end
      number_first_frame(align_queue.pop_front());
      align_completed++;
      -> align_done;
    end
  end

  function automatic void number_first_frame(int p);
    realtime clock_edge;
    bit      found;
    int      reference;
    int      frame;
    int      channel;
    longint  first;
    clock_edge = frame_edge(p);
    first = 0;
    if (reference_seen(p, clock_edge, 0, found, reference, frame, channel, $realtime) && found) begin
      first = aligned_frame(p, reference, frame, channel);
    end
    case (p)
      0: u_adc0.first_frame = first;
      1: u_adc1.first_frame = first;
      2: u_adc2.first_frame = first;
      default: u_adc3.first_frame = first;
    endcase
  endfunction

  // Stop a port and let its last words drain
  task automatic close_port(int p);
    check_mode[p] = MODE_IGNORE;
    feed_active[p] = 0;
    clear_partition_expectations(p);
    control_value[p] = 1'b0;
    control_write(control_value);
    set_markers(p, 0);
  endtask

  // Stop a port at a frame boundary, so that the model keeps step
  task automatic stop_port(int p);
    set_markers(p, 0);
    #(400.0);
    control_value[p] = 1'b0;
    control_write(control_value);
  endtask

  // Reset several partitions together and set them up again
  // The ports are disabled before their markers stop, so that no frame error clears the
  // relations, and the partitions align again by the relations they held.
  task automatic renew_partitions(logic [3:0] mask, int mode);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        check_mode[p] = MODE_IGNORE;
        feed_active[p] = 0;
        clear_partition_expectations(p);
        control_value[p] = 1'b0;
      end
    end
    control_value[11:8] = mask;
    control_write(control_value);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        set_markers(p, 0);
      end
    end
    control_value[11:8] = 4'h0;
    control_write(control_value);
    #(2000.0);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        clear_partition_expectations(p);
        model[p].reset();
        ideal[p].reset();
        clear_reference_flag(p);
        decision_due[p] = 0;
        configure_partition(p);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        open_port(p, mode);
      end
    end
  endtask

  // Reset a partition and set it up again, with its port closed
  task automatic renew_partition(int p, int mode);
    close_port(p);
    control_value[8 + p] = 1'b1;
    control_write(control_value);
    control_value[8 + p] = 1'b0;
    control_write(control_value);
    #(2000.0);
    clear_partition_expectations(p);
    model[p].reset();
    ideal[p].reset();
    clear_reference_flag(p);
    decision_due[p] = 0;
    configure_partition(p);
    open_port(p, mode);
  endtask

  // ---------------------------------------------------------------------
  // Shared bring-up

  task automatic bring_up(int period, int spread, int segments, bit temperatures, bit with_reset);
    if (with_reset) begin
      $display("[%0t] reset", $time);
      chip_reset(320.0);
    end
    spi_expect(REG_ID, CHIP_ID, 1'b0, "ID after reset");
    $display("[%0t] BIST to clear the memories", $time);
    run_bist();
    $display("[%0t] loading tables", $time);
    for (int p = 0; p < 4; p++) begin
      load_partition_tables(p, period, spread, segments, temperatures && setup[p].temperatures);
    end
    load_weights(0);
    $display("[%0t] tables loaded, %0d SPI frames so far", $time, u_spi.frames);
  endtask

  task automatic default_setup(int period);
    for (int p = 0; p < 4; p++) begin
      setup[p].period = period;
      setup[p].adapt = 0;
      setup[p].track = 0;
      setup[p].mu = 8;
      setup[p].gain = 12;
      setup[p].lock = 32'h100;
      setup[p].phase = 0;
      setup[p].temperatures = 0;
      setup[p].default_end = 0;
      set_signal(p, period, 0, 6, 4000, 40);
    end
  endtask

  int open_mode [4] = '{MODE_EXACT, MODE_EXACT, MODE_EXACT, MODE_EXACT};

  task automatic start_all(int period, int mode);
    for (int p = 0; p < 4; p++) begin
      configure_partition(p);
    end
    control_value[12] = 1'b1;
    control_write(control_value);
    for (int p = 0; p < 4; p++) begin
      open_port(p, open_mode[p]);
    end
  endtask

  function automatic realtime plane0_period_ns();
    return 80.0 * $itor(setup[0].period);
  endfunction

  // Issue time a fraction of a period after a plane-0 read, after the given time
  function automatic realtime between_plane0(realtime after, real fraction);
    realtime t;
    t = plane_last[0] + plane0_period_ns() * fraction;
    while (t < after) begin
      t += plane0_period_ns();
    end
    return t;
  endfunction

  // First issue time after the given one that lies at least the margin away from every estimated
  // plane read of the fed partitions. Each partition reads its two planes 40 ns apart, once a window.
  function automatic realtime clear_of_planes(realtime after, real margin_ns);
    realtime t;
    realtime longest;
    longest = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (80.0 * $itor(setup[p].period) > longest) begin
        longest = 80.0 * $itor(setup[p].period);
      end
    end
    for (t = after; t < after + 2.0 * longest; t += 10.0) begin
      bit clear;
      clear = 1;
      for (int p = 0; p < 4; p++) begin
        real window;
        real offset;
        if (!feed_active[p]) begin
          continue;
        end
        window = 80.0 * $itor(setup[p].period);
        offset = (t - plane_last[p]) - window * $floor((t - plane_last[p]) / window);
        if (offset < 40.0 + margin_ns || window - offset < margin_ns) begin
          clear = 0;
        end
      end
      if (clear) begin
        return t;
      end
    end
    return -1.0;
  endfunction

  // CONTROL write clear of every plane read, so that the bench knows which read takes it first
  task automatic control_write_clear(input logic [31:0] value);
    realtime target;
    target = clear_of_planes($realtime + 2200.0, 32.0 * period_ns);
    if (target < 0.0) begin
      fail("no time clear of the plane reads for a CONTROL write");
      target = $realtime + 2200.0;
    end
    control_write_at(target, value);
  endtask

  // Idle windows, in which no gated clock may rise and no SRAM may be enabled. The bench only
  // marks them, since it sees the chip at its pins alone. The watch of make sim-idle is bound
  // into every clock gate and SRAM and judges each window as it closes.
  bit    idle_window = 0;
  string idle_what = "";

  task automatic open_idle_window(string what);
    idle_what = what;
    idle_window = 1;
    $display("[%0t] idle window %s opens", $time, what);
  endtask

  task automatic close_idle_window();
    idle_window = 0;
    $display("[%0t] idle window %s closes", $time, idle_what);
  endtask

  task automatic report_progress(string what);
    $display("[%0t] %s: %0d words, %0d exact and %0d loose compared, %0d ignored, %0d SPI frames",
             $time, what, u_out.packets, exact_compared, loose_compared, ignored_packets, u_spi.frames);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Streaming for a while, with the packet checks running
  task automatic stream(real ns, string what);
    realtime end_time;
    end_time = $realtime + ns;
    while ($realtime < end_time) begin
      #(2000.0);
      check_missing(0.0);
    end
    report_progress(what);
  endtask

  // Streaming while SPI polls a register that must hold its value
  task automatic stream_polling(real ns, logic [14:0] addr, logic [31:0] expected, string what);
    realtime end_time;
    end_time = $realtime + ns;
    while ($realtime < end_time) begin
      spi_check(addr, expected, 1'b0);
      check_missing(0.0);
    end
    report_progress(what);
  endtask

  task automatic scratch_write(input logic [31:0] value);
    spi_expect_t next;
    logic [47:0] response;
    next = '{default: 0};
    spi_issue(1'b1, REG_SCRATCH, value, deadline_ns(), next);
    scratch_value = value;
    spi_flush(response);
  endtask

  task automatic status_clear(input logic [31:0] bits);
    spi_write(REG_STATUS, bits);
  endtask

  task automatic print_rate(string name);
    real rate;
    rate = 0.0;
    if (rate_expected > 0) begin
      rate = 100.0 * $itor(rate_matched) / $itor(rate_expected);
    end
    $display("FIGURE %s %0.2f", name, rate);
    $display("[%0t] %0d of %0d axis words of completed periods received", $time, rate_matched, rate_expected);
  endtask

  // Count the axis rate from here, over the windows still to be read. A window read earlier
  // whose word is still on its way counts neither as expected nor as received.
  task automatic start_rate();
    rate_from = $realtime;
    rate_expected = 0;
    rate_matched = 0;
    for (int a = 0; a < 16; a++) begin
      foreach (expect_queue[a][i]) begin
        if (expect_queue[a][i].estimate >= rate_from) begin
          rate_expected++;
        end
      end
    end
  endtask

  // Close the rate count: windows younger than the cut have not had time to reach the bus
  task automatic close_rate();
    realtime cut;
    cut = $realtime - 2500.0;
    for (int a = 0; a < 16; a++) begin
      foreach (expect_queue[a][i]) begin
        if (expect_queue[a][i].estimate >= cut && expect_queue[a][i].estimate >= rate_from) begin
          rate_expected--;
        end
      end
    end
    foreach (matched_recent[i]) begin
      if (matched_recent[i] >= cut && matched_recent[i] >= rate_from) begin
        rate_expected--;
        rate_matched--;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int      step;
    realtime busy_start;
    watchdog_ns = 2.5e6;
    default_setup(16);
    for (int p = 0; p < 4; p++) begin
      setup[p].track = 1;
      setup[p].phase = 128;
      setup[p].lock = 32'h800;
      setup[p].temperatures = (p == 3);
      if (p < 3) begin
        setup[p].adapt = 1;
        setup[p].mu = mu_workload;
        set_signal(p, 16, 300, 6, 0, 100);
      end else begin
        set_signal(p, 16, 0, 6, 0, 100);
      end
    end
    bring_up(16, 1, 2, 1, 1'b1);

    // PWM at 100 kHz for the ripple
    step = int'((longint'(1) << 24) / longint'($rtoi(10000.0 / period_ns) + 2));
    spi_write(REG_PWM_STEP, 32'(step));
    u_pwm.start(10000.0, 400.0, 100.0);
    u_adc0.ripple_start_ns = $realtime;
    u_adc1.ripple_start_ns = $realtime;
    u_adc2.ripple_start_ns = $realtime;
    u_adc0.ripple_period_ns = 10000.0;
    u_adc1.ripple_period_ns = 10000.0;
    u_adc2.ripple_period_ns = 10000.0;

    $display("[%0t] streaming: partitions 0 to 2 adapt against the ripple, 3 is compared bit for bit", $time);
    for (int p = 0; p < 3; p++) begin
      open_mode[p] = MODE_LOOSE;
      settle_until[p] = 1.0e12;
    end
    start_all(16, MODE_EXACT);
    for (int p = 0; p < 3; p++) begin
      settle_until[p] = $realtime + 25000.0;
    end
    busy_start = $realtime;
    start_rate();
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    stream_polling(workload_ns, REG_STATUS, status_base, "workload");
    close_rate();
    $display("FIGURE busy_end_ns %0.1f", $realtime);
    print_rate("axis_rate_pct");
    if (rate_matched != rate_expected || rate_expected == 0) begin
      fail($sformatf("axis rate below 100 percent: %0d of %0d", rate_matched, rate_expected));
    end
    $display("[%0t] loose comparison: worst deviation %0d, limit %0d", $time, loose_worst, loose_tolerance);
    stop_all();
    #(2000.0);

    // Drained: every gate has closed after its tail
    open_idle_window("after the workload");
    #(2000.0);
    close_idle_window();
    for (int c = 0; c < 8; c++) begin
      spi_check(15'(part_base(3) + P_PHASE + c), model[3].read_reg(P_PHASE + c), 1'b0);
      spi_check(15'(part_base(3) + P_I + c), model[3].read_reg(P_I + c), 1'b0);
      spi_check(15'(part_base(3) + P_Q + c), model[3].read_reg(P_Q + c), 1'b0);
    end
    for (int a = 0; a < 16; a++) begin
      if (valid_seen[a] == 0) begin
        fail($sformatf("axis %0d never valid in the workload", a));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Idle: ports disabled, SPI polling STATUS

  task automatic test_idle();
    logic [47:0] response;
    watchdog_ns = 1.0e6;
    chip_reset(320.0);
    for (int p = 0; p < 4; p++) begin
      set_markers(p, 1);
    end
    spi_expect(REG_ID, CHIP_ID, 1'b0, "ID");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    open_idle_window("while SPI polls STATUS");
    for (int i = 0; i < 40; i++) begin
      logic [47:0] miso;
      spi_transfer({1'b0, REG_STATUS, 32'h0}, miso);
      if (i > 0 && miso[47] && (miso[46] || miso[31:0] != 32'h0)) begin
        fail($sformatf("STATUS polled as 0x%08h error %0d while idle", miso[31:0], miso[46]));
      end
    end
    close_idle_window();
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    spi_forget();
    spi_expect(REG_AXIS_COUNT, 32'h0, 1'b0, "AXIS_COUNT while idle");
    if (u_out.packets != 0) begin
      fail($sformatf("%0d packets left the chip with every port disabled", u_out.packets));
    end
    report_progress("idle");
  endtask

  // ---------------------------------------------------------------------
  // SPI

  task automatic test_spi();
    logic [47:0] miso;
    logic [31:0] data;
    bit          error;
    watchdog_ns = 2.0e6;

    // First frame after rst_n, started in the first core cycle after release
    $display("[%0t] first frame after rst_n", $time);
    u_out.rearm();
    settle_before_reset();
    rst_n_drive = 1'b0;
    #(320.0);
    rst_n_drive = 1'b1;
    mirror_chip_reset();
    spi_forget();
    u_spi.check_enable = 1;
    @(posedge core_clk);
    scratch_write(32'hA5C3_96E1);
    u_out.arm();
    spi_expect(REG_SCRATCH, 32'hA5C3_96E1, 1'b0, "SCRATCH written by the first frame");
    spi_expect(REG_ID, CHIP_ID, 1'b0, "ID");

    // Aborted frames issue nothing, and the next frame is aligned
    $display("[%0t] aborted frames", $time);
    for (int i = 0; i < 4; i++) begin
      int edges;
      edges = (i == 0) ? 1 : (i == 1) ? 13 : (i == 2) ? 24 : 47;
      spi_frame({1'b1, REG_SCRATCH, 32'h1111_1111 * (i + 1)}, edges, miso);
      u_spi.issued_previous = 0;
      spi_pending.valid = 0;
      scratch_write(32'h5A5A_0F00 + i);
      spi_expect(REG_SCRATCH, 32'h5A5A_0F00 + i, 1'b0, $sformatf("SCRATCH after a frame of %0d edges", edges));
    end
    spi_frame({1'b1, REG_SCRATCH, 32'h2222_2222}, 47, miso);
    u_spi.issued_previous = 0;
    spi_pending.valid = 0;
    spi_expect(REG_SCRATCH, 32'h5A5A_0F03, 1'b0, "SCRATCH after a second 47-edge write");

    // Edges after the 48th are ignored
    spi_frame({1'b1, REG_SCRATCH, 32'h0BAD_F00D}, 53, miso);
    u_spi.issued_previous = 1;
    scratch_value = 32'h0BAD_F00D;
    spi_pending = '{default: 0};
    spi_issued = u_spi.issue_time;
    spi_expect(REG_SCRATCH, 32'h0BAD_F00D, 1'b0, "SCRATCH after a frame of 53 edges");

    // Reset values
    $display("[%0t] reset values", $time);
    spi_check(REG_CONTROL, 32'h0, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    spi_check(REG_PWM_STEP, 32'h0, 1'b0);
    spi_check(REG_PWM_PHASE, 32'h0, 1'b0);
    spi_check(REG_BIST_RESULT, 32'h0, 1'b0);
    spi_check(REG_AXIS_COUNT, 32'h0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 8; a++) begin
        if (p == 0 || a == P_ID || a == P_WINDOW_END) begin
          spi_check(15'(part_base(p) + a), model[p].read_reg(a), 1'b0);
        end
      end
      if (p != 0) begin
        continue;
      end
      spi_check(15'(part_base(p) + P_TEMP_INDEX + 7), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_PHASE + 3), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_I + 5), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_Q + 2), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_COEF + 16 * p + 1), 32'h0, 1'b0);
    end

    // Top registers: masks, read-only and write-one-to-clear
    $display("[%0t] top registers", $time);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      value = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0001 : (i == 2) ? 32'h8000_0000 : 32'h1234_5678;
      scratch_write(value);
      spi_write(REG_PWM_STEP, value);
      spi_check(REG_PWM_STEP, value & 32'h00FF_FFFF, 1'b0);
    end
    spi_write(REG_PWM_STEP, 32'h0);
    control_write(32'h0000_6000);
    spi_check(REG_CONTROL, 32'h0000_6000, 1'b0);
    control_write(32'h0000_1000);
    spi_check(REG_CONTROL, 32'h0000_1000, 1'b0);
    control_write(32'hFFFF_FFF0);
    spi_check(REG_CONTROL, 32'h0000_7FF0, 1'b0);

    // Partitions in reset answer at once with the error bit
    $display("[%0t] partitions in reset", $time);
    for (int p = 0; p < 4; p++) begin
      spi_check(15'(part_base(p) + P_ID), DEAD, 1'b1);
      spi_expect_write_error(15'(part_base(p) + P_PERIOD), 32'h20);
      spi_check(15'(part_base(p) + P_CARRIER + 3), DEAD, 1'b1);
    end
    control_write(32'h0);
    for (int p = 0; p < 4; p++) begin
      spi_check(15'(part_base(p) + P_PERIOD), 32'd64, 1'b0);
    end
    spi_check(REG_STATUS, status_base | 32'h0000_0400, 1'b0);
    status_clear(32'h0000_0400);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);

    // Read-only registers ignore writes
    spi_write(REG_ID, 32'h0);
    spi_write(REG_PWM_PHASE, 32'hFFFF_FFFF);
    spi_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    spi_write(REG_AXIS_COUNT, 32'hFFFF_FFFF);
    spi_check(REG_ID, CHIP_ID, 1'b0);
    spi_check(REG_PWM_PHASE, 32'h01FF_FFFF, 1'b0);
    spi_check(REG_BIST_RESULT, 32'h0, 1'b0);
    spi_check(REG_AXIS_COUNT, 32'h0, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);

    // Unmapped addresses
    $display("[%0t] unmapped addresses", $time);
    for (int i = 0; i < 4; i++) begin
      logic [14:0] addr;
      addr = (i == 0) ? 15'h0180 : (i == 1) ? 15'h0FFF : (i == 2) ? 15'h5000 : 15'h7FFF;
      spi_check(addr, DEAD, 1'b1);
      spi_expect_write_error(addr, 32'hFFFF_FFFF);
    end
    spi_check(REG_STATUS, status_base | 32'h0000_0400, 1'b0);
    status_clear(32'h0000_0400);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    spi_check(15'h0009, 32'h0, 1'b0);
    spi_check(15'h00FF, 32'h0, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);

    // Partition registers against the model
    $display("[%0t] partition registers", $time);
    for (int p = 0; p < 4; p++) begin
      int values [$];
      values = (p == 0) ? '{5, 16, 1500, 1024, 24, 2047} : '{17 * p};
      foreach (values[i]) begin
        part_write(p, P_PERIOD, 32'(values[i]) | 32'hFFFF_F800);
        spi_check(15'(part_base(p) + P_PERIOD), model[p].read_reg(P_PERIOD), 1'b0);
      end
      if (p != 0) begin
        continue;
      end
      part_write(p, P_STEP, 32'hFFFF_FFF3 + p);
      part_write(p, P_WINDOW_END, 32'hFFFF_FD00 + 32'(p * 100));
      part_write(p, P_LOOP_GAIN, 32'hFFFF_FFE0 + 32'(7 * p));
      part_write(p, P_LOCK_LIMIT, 32'hFFFF_0000 + 32'(12345 * p));
      part_write(p, P_CONTROL, 32'hFFFF_FFF8 + 32'(p));
      part_write(p, P_TEMP_INDEX + p, 32'hFFFF_FFE0 + 32'(9 * p));
      part_write(p, P_PHASE + 7 - p, 32'hFFFF_0000 + 32'(4099 * p + 1));
      part_write(p, P_COEF + 16 * p + p, 32'h0000_8001 + 32'(p));
      part_write(p, P_COEF + 16 * (7 - p) + CANCEL_TAPS - 1, 32'h0000_7FFE - 32'(p));
      part_write(p, P_COEF + 16 * 2 + 15, 32'h0000_1234);
      part_write(p, P_COEF + 16 * 3 + CANCEL_TAPS, 32'h0000_4321);
      for (int a = 1; a < 8; a++) begin
        spi_check(15'(part_base(p) + a), model[p].read_reg(a), 1'b0);
      end
      spi_check(15'(part_base(p) + P_TEMP_INDEX + p), model[p].read_reg(P_TEMP_INDEX + p), 1'b0);
      spi_check(15'(part_base(p) + P_PHASE + 7 - p), model[p].read_reg(P_PHASE + 7 - p), 1'b0);
      spi_check(15'(part_base(p) + P_COEF + 16 * p + p), model[p].read_reg(P_COEF + 16 * p + p), 1'b0);
      spi_check(15'(part_base(p) + P_COEF + 16 * (7 - p) + CANCEL_TAPS - 1),
                model[p].read_reg(P_COEF + 16 * (7 - p) + CANCEL_TAPS - 1), 1'b0);
      spi_check(15'(part_base(p) + P_COEF + 16 * 2 + 15), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_COEF + 16 * 3 + CANCEL_TAPS), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + 12'h030), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + 12'h500), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + 12'hFFF), 32'h0, 1'b0);
    end

    // Tables and the weight memory
    $display("[%0t] tables", $time);
    for (int p = 0; p < 4; p++) begin
      logic [63:0] word;
      logic [63:0] second;
      word = {32'h1357_9BDF + 32'(p), 32'h2468_ACE0 + 32'(p)};
      second = ~word;
      part_write(p, P_CARRIER + 17 * p + 1, 32'hC0DE_0000 + 32'(p));
      part_write(p, P_TEMPERATURE + 255 - p, 32'h7E00_0000 + 32'(p));
      part_write(p, P_SEGMENT + 2 * (40 + p) + 1, word[63:32]);
      part_write(p, P_SEGMENT + 2 * (40 + p), word[31:0]);
      spi_check(15'(part_base(p) + P_CARRIER + 17 * p + 1), 32'hC0DE_0000 + 32'(p), 1'b0);
      spi_check(15'(part_base(p) + P_TEMPERATURE + 255 - p), 32'h7E00_0000 + 32'(p), 1'b0);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * (40 + p) + 1), word[63:32], 1'b0);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * (40 + p)), word[31:0], 1'b0);

      // The upper half waits in its holding register end_time the lower half
      part_write(p, P_SEGMENT + 2 * (40 + p) + 1, second[63:32]);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * (40 + p) + 1), word[63:32], 1'b0);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * (40 + p)), word[31:0], 1'b0);
      part_write(p, P_SEGMENT + 2 * (40 + p), second[31:0]);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * (40 + p) + 1), second[63:32], 1'b0);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * (40 + p)), second[31:0], 1'b0);
    end
    weight_write(5, 64'h0123_4567_89AB_CDEF);
    spi_check(WEIGHT_BASE + 15'd11, 32'h0123_4567, 1'b0);
    spi_check(WEIGHT_BASE + 15'd10, 32'h89AB_CDEF, 1'b0);
    spi_write(WEIGHT_BASE + 15'd11, 32'hFFFF_0000);
    spi_check(WEIGHT_BASE + 15'd11, 32'h0123_4567, 1'b0);
    weight_write(63, 64'hFEDC_BA98_7654_3210);
    spi_check(WEIGHT_BASE + 15'd127, 32'hFEDC_BA98, 1'b0);
    spi_check(WEIGHT_BASE + 15'd126, 32'h7654_3210, 1'b0);
    spi_check(WEIGHT_BASE + 15'd10, 32'h89AB_CDEF, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);

    // Frames at the shortest spacing, and the done bit
    $display("[%0t] frames at the shortest spacing", $time);
    spi_forget();
    for (int i = 0; i < 6; i++) begin
      logic [47:0] first;
      logic [47:0] second;
      spi_transfer({1'b0, 15'(part_base(i % 4) + P_ID), 32'h0}, first);
      spi_transfer({1'b0, REG_SCRATCH, 32'h0}, second);
      if (second[47] && (second[46] || second[31:0] != (32'hECD10000 + CANCEL_TAPS))) begin
        fail($sformatf("P_ID read at the shortest spacing gave 0x%08h error %0d", second[31:0], second[46]));
      end
      if (!second[47]) begin
        $display("[%0t] partition read not done by the next frame", $time);
      end
    end
    spi_issued = u_spi.issue_time;
    spi_pending = '{default: 0};
    spi_expect(REG_SCRATCH, scratch_value, 1'b0, "SCRATCH after fast frames");

    // A frame that finds the previous access running issues nothing
    $display("[%0t] frames behind a running access", $time);
    begin
      int behind;
      behind = 0;
      for (int p = 0; p < 4; p++) begin
        logic [47:0] first;
        logic [47:0] second;
        spi_transfer({1'b1, 15'(part_base(p) + P_PERIOD), 32'd16}, first);
        model[p].write_reg(P_PERIOD, 32'd16);
        ideal[p].write_reg(P_PERIOD, 32'd16);
        model[p].derived();
        ideal[p].derived();
        spi_transfer({1'b1, REG_SCRATCH, 32'h5C00_0000 + 32'(p)}, second);
        if (second[47]) begin
          scratch_value = 32'h5C00_0000 + 32'(p);
        end else begin
          behind++;
        end
        spi_issued = u_spi.issue_time;
        spi_pending = '{default: 0};
        spi_expect(REG_SCRATCH, scratch_value, 1'b0, "SCRATCH after a frame behind a P_PERIOD write");
      end
      $display("[%0t] %0d of 4 frames found the P_PERIOD write still running", $time, behind);
    end

    // Table reads at full sample rate
    $display("[%0t] table reads during traffic", $time);
    for (int p = 0; p < 4; p++) begin
      part_write(p, P_PERIOD, 32'd16);
      part_write(p, P_CONTROL, 32'h0);
      set_signal(p, 16, 0, 6, 4000, 40);
    end
    for (int p = 0; p < 4; p++) begin
      set_markers(p, 1);
    end
    control_write(32'h0000_000F);
    #(2000.0);
    for (int p = 0; p < 4; p += 3) begin
      spi_check(15'(part_base(p) + P_CARRIER + 17 * p + 1), 32'hC0DE_0000 + 32'(p), 1'b0);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * (40 + p)), ~(32'h2468_ACE0 + 32'(p)), 1'b0);
      spi_check(15'(part_base(p) + P_TEMPERATURE + 255 - p), 32'h7E00_0000 + 32'(p), 1'b0);
      part_write(p, P_CARRIER + 200, 32'h600D_0000 + 32'(p));
      spi_check(15'(part_base(p) + P_CARRIER + 200), 32'h600D_0000 + 32'(p), 1'b0);
      spi_check(15'(part_base(p) + P_STATUS), 32'h0, 1'b0);
    end
    spi_check(WEIGHT_BASE + 15'd126, 32'h7654_3210, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    control_write(32'h0);
    spi_expect(REG_SCRATCH, scratch_value, 1'b0, "SCRATCH at the end");
    $display("[%0t] %0d frames, %0d with the previous access still running, %0d repeated",
             $time, u_spi.frames, u_spi.not_done, spi_retries);
  endtask


  // AXIS_COUNT against the words received since the last rst_n, with every port stopped
  task automatic check_axis_count();
    #(3000.0);
    spi_expect(REG_AXIS_COUNT, 32'(u_out.packets - packets_at_reset), 1'b0, "AXIS_COUNT");
  endtask

  task automatic stop_all();
    for (int p = 0; p < 4; p++) begin
      set_markers(p, 0);
    end
    #(400.0);
    control_value[3:0] = 4'h0;
    control_write(control_value);
  endtask

  // Issue time half-way between two window ends of a partition
  function automatic realtime between_dumps(int p, realtime after);
    realtime t;
    realtime window;
    window = 80.0 * $itor(setup[p].period);
    t = plane_last[p] - plane_delay_ns + window / 2.0;
    while (t < after) begin
      t += window;
    end
    return t;
  endfunction

  task automatic part_write_between(input int p, input int addr, input logic [31:0] data);
    spi_wait_issue(between_dumps(p, $realtime + 2200.0));
    part_write_checked(p, addr, data);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic test_resets();
    logic [47:0] miso;
    watchdog_ns = 3.0e6;

    // Random start: activity on every pin before the first reset
    $display("[%0t] random start, rst_n high", $time);
    rst_n_drive = 1'b1;
    default_setup(16);
    for (int p = 0; p < 4; p++) begin
      set_markers(p, 1);
    end
    u_pwm.start(3000.0, 100.0, 0.0);
    for (int i = 0; i < 2; i++) begin
      spi_frame({$urandom(), $urandom()}, 48, miso);
    end
    #($itor($urandom_range(1000)));
    chip_reset(320.0);
    u_pwm.stop();
    $display("[%0t] reset values after the random start", $time);
    spi_check(REG_CONTROL, 32'h0, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    spi_check(REG_SCRATCH, 32'h0, 1'b0);
    spi_check(REG_PWM_STEP, 32'h0, 1'b0);
    spi_check(REG_AXIS_COUNT, 32'h0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      spi_check(15'(part_base(p) + P_CONTROL), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_PERIOD), 32'd64, 1'b0);
      spi_check(15'(part_base(p) + P_WINDOW_END), 32'(16 * p + 15), 1'b0);
    end
    if (u_out.packets != packets_at_reset) begin
      fail("packets after reset with every port disabled");
    end

    bring_up(16, -1, 1, 0, 1'b0);
    start_all(16, MODE_EXACT);
    stream(5000.0, "traffic before the resets");

    // Each port reset alone, released by the next frame
    for (int p = 0; p < 4; p++) begin
      $display("[%0t] port reset %0d", $time, p);
      check_mode[p] = MODE_IGNORE;
      feed_active[p] = 0;
      clear_partition_expectations(p);
      counted[p] = 1;
      control_value[4 + p] = 1'b1;
      control_write(control_value);
      control_value[4 + p] = 1'b0;
      control_write(control_value);
      spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
      stream(2000.0, "after the port reset");
      renew_partition(p, MODE_EXACT);
      stream(2500.0, "port back");
    end

    // Each partition reset alone, with its registers and segment holding register away from reset
    for (int p = 0; p < 4; p++) begin
      int moved [$];
      $display("[%0t] partition reset %0d", $time, p);
      check_mode[p] = MODE_IGNORE;
      feed_active[p] = 0;
      clear_partition_expectations(p);
      moved = '{P_CONTROL, P_STATUS, P_STEP, P_PERIOD, P_WINDOW_END, P_LOOP_GAIN, P_LOCK_LIMIT,
                P_TEMP_INDEX + p, P_PHASE + 7 - p, P_COEF + 16 * p + CANCEL_TAPS - 1};
      part_write(p, P_STEP, 32'd3);
      part_write(p, P_LOOP_GAIN, 32'd5);
      part_write(p, P_LOCK_LIMIT, 32'h0000_1234);
      part_write(p, P_TEMP_INDEX + p, 32'd9);
      part_write(p, P_PHASE + 7 - p, 32'h0000_4321);
      part_write(p, P_COEF + 16 * p + CANCEL_TAPS - 1, 32'h0000_0123);
      part_write(p, P_SEGMENT + 2 * 255 + 1, 32'h5A5A_A5A5);
      control_value[8 + p] = 1'b1;
      control_write(control_value);
      spi_check(15'(part_base(p) + P_ID), DEAD, 1'b1);
      spi_expect_write_error(15'(part_base(p) + P_CARRIER), 32'h1234_5678);
      spi_check(15'(part_base(p) + P_PERIOD), DEAD, 1'b1);
      spi_check(REG_STATUS, status_base | 32'h0000_0400, 1'b0);
      control_value[8 + p] = 1'b0;
      control_write(control_value);
      spi_check(15'(part_base(p) + P_ID), 32'hECD10000 + CANCEL_TAPS, 1'b0);
      spi_check(15'(part_base(p) + P_CARRIER), carrier_word(0), 1'b0);
      model[p].reset();
      ideal[p].reset();
      clear_reference_flag(p);
      decision_due[p] = 0;
      foreach (moved[i]) begin
        spi_check(15'(part_base(p) + moved[i]), model[p].read_reg(moved[i]), 1'b0);
      end

      // The holding register is cleared too, so a lower-half write commits a zero upper half
      part_write(p, P_SEGMENT + 2 * 255, 32'h0000_7777);
      spi_check(15'(part_base(p) + P_SEGMENT + 2 * 255 + 1), model[p].read_reg(P_SEGMENT + 2 * 255 + 1),
                1'b0);
      status_clear(32'h0000_0400);
      spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
      renew_partition(p, MODE_EXACT);
      stream(2500.0, "partition back");
    end

    // Every port and partition reset together
    $display("[%0t] all port and partition resets together", $time);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = MODE_IGNORE;
      feed_active[p] = 0;
      clear_partition_expectations(p);
    end
    control_value[11:4] = 8'hFF;
    control_write(control_value);
    spi_check(15'(part_base(3) + P_ID), DEAD, 1'b1);
    control_value[11:4] = 8'h00;
    control_write(control_value);
    for (int p = 0; p < 4; p++) begin
      spi_check(15'(part_base(p) + P_ID), 32'hECD10000 + CANCEL_TAPS, 1'b0);
    end
    status_clear(32'h0000_0400);
    renew_partitions(4'hF, MODE_EXACT);
    stream(2500.0, "after the resets together");

    // rst_n in mid-traffic, with a partition reset held
    $display("[%0t] rst_n in mid-traffic", $time);
    check_mode[1] = MODE_IGNORE;
    feed_active[1] = 0;
    clear_partition_expectations(1);
    control_value[9] = 1'b1;
    control_write(control_value);
    stream(2000.0, "partition 1 held");
    #($itor($urandom_range(100)));
    chip_reset(320.0);
    @(posedge core_clk);
    scratch_write(32'h0DDC_0FFE);
    spi_check(REG_SCRATCH, 32'h0DDC_0FFE, 1'b0);
    spi_check(REG_CONTROL, 32'h0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      spi_check(15'(part_base(p) + P_CONTROL), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_CARRIER), carrier_word(0), 1'b0);
    end
    spi_check(WEIGHT_BASE + 15'd1, weights_of(0, 0) >> 32, 1'b0);
    spi_check(WEIGHT_BASE + 15'd0, 32'(weights_of(0, 0)), 1'b0);
    start_all(16, MODE_EXACT);
    stream(5000.0, "after rst_n");
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Reset edges swept across an ADC clock period and an SPI frame

  // Assert rst_n a set time after a set number of rising sclk edges
  int      reset_edges = 0;
  real     reset_delay_ns = 0.0;
  realtime reset_asserted = 0.0;

  initial begin
    forever begin
      while (reset_edges == 0) begin
        #(20.0);
      end
      repeat (reset_edges) @(posedge spi_sclk);
      #(reset_delay_ns);
      u_out.rearm();
      u_spi.check_enable = 0;
      rst_n_drive = 1'b0;
      reset_asserted = $realtime;
      reset_edges = 0;
    end
  end

  task automatic test_sweep();
    logic [47:0] miso;
    real         offsets [$];
    watchdog_ns = 3.0e6;
    default_setup(16);
    setup[0].default_end = 1;
    bring_up(16, -1, 1, 0, 1'b1);

    // rst_n edge across one ADC clock period, with port 0 streaming
    offsets = '{0.0, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0};
    set_markers(0, 1);
    foreach (offsets[i]) begin
      $display("[%0t] rst_n %0.1f ns after an adc0_clk edge", $time, offsets[i]);
      @(posedge adc0_clk);
      #(offsets[i]);
      chip_reset(320.0);
      @(posedge core_clk);
      scratch_write(32'h5EED_0000 + 32'(i));
      spi_check(REG_SCRATCH, 32'h5EED_0000 + 32'(i), 1'b0);
      configure_partition(0);
      control_value[12] = 1'b1;
      control_write(control_value);
      open_port(0, MODE_EXACT);
      set_markers(0, 1);
      stream(3000.0, "port 0 after rst_n");
    end

    // rst_n edge across one SPI frame, including the cycles of the request crossing
    for (int i = 0; i < 12; i++) begin
      int      edges;
      real     delay;
      realtime asserted;
      edges = (i < 6) ? 9 * i + 1 : 48;
      delay = (i < 6) ? 10.0 : 20.0 + period_ns * $itor(i - 6);
      $display("[%0t] rst_n %0.1f ns after SPI edge %0d", $time, delay, edges);
      reset_edges = edges;
      reset_delay_ns = delay;
      spi_frame({1'b1, REG_SCRATCH, 32'hBAD0_0000 + 32'(i)}, 48, miso);
      while (reset_edges != 0) begin
        #(20.0);
      end
      asserted = reset_asserted;
      if ($realtime < asserted + 320.0) begin
        #(asserted + 320.0 - $realtime);
      end
      #(40.0);
      rst_n_drive = 1'b1;
      mirror_chip_reset();
      spi_forget();
      core_cycles(4);
      u_out.arm();
      spi_check(REG_SCRATCH, 32'h0, 1'b0);
      scratch_write(32'h7E57_0000 + 32'(i));
      spi_check(REG_SCRATCH, 32'h7E57_0000 + 32'(i), 1'b0);
      spi_check(REG_ID, CHIP_ID, 1'b0);
    end

    // Port reset edge across one ADC clock period
    configure_partition(0);
    control_value[12] = 1'b1;
    control_write(control_value);
    open_port(0, MODE_EXACT);
    for (int i = 0; i < 10; i += 2) begin
      realtime target;
      $display("[%0t] port reset %0d ns after an adc0_clk edge", $time, i);
      check_mode[0] = MODE_IGNORE;
      feed_active[0] = 0;
      clear_partition_expectations(0);
      target = $realtime + 2200.0;
      target = $ceil((target - u_adc0.clock_phase_ns) / 10.0) * 10.0 + u_adc0.clock_phase_ns + $itor(i);
      spi_wait_issue(target);
      control_value[4] = 1'b1;
      control_write_checked(control_value);
      control_value[4] = 1'b0;
      control_write(control_value);
      spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
      renew_partition(0, MODE_EXACT);
      stream(3000.0, "port 0 after its reset");
    end
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // BIST

  task automatic test_bist();
    longint      valid_before;
    realtime     started;
    logic [31:0] landed;
    watchdog_ns = 3.0e6;
    default_setup(64);
    bring_up(64, -1, 1, 0, 1'b1);
    start_all(64, MODE_EXACT);
    stream(12000.0, "traffic at M = 64");

    // Refused while ports are enabled
    $display("[%0t] BIST start with the ports enabled", $time);
    spi_write_checked(REG_BIST_START, 32'h1, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0000_0200, 1'b0);
    spi_check(REG_CONTROL, control_value, 1'b0);
    for (int p = 0; p < 4; p++) begin
      spi_check(15'(part_base(p) + P_CONTROL), model[p].read_reg(P_CONTROL), 1'b0);
      spi_check(15'(part_base(p) + P_CARRIER), carrier_word(0), 1'b0);
    end
    spi_check(WEIGHT_BASE + 15'd2, 32'(weights_of(0, 1)), 1'b0);
    stream(8000.0, "after the refused start");
    status_clear(32'h0000_0200);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);

    // Accepted with every port stopped
    $display("[%0t] BIST with the ports disabled", $time);
    stop_all();
    #(1000.0);
    spi_check(REG_STATUS, status_base | 32'h0000_000F, 1'b0);
    status_clear(32'h0000_000F);
    spi_write_checked(REG_BIST_START, 32'h1, 1'b0);
    started = $realtime;
    spi_check(REG_STATUS, 32'h0001_0000, 1'b0);
    spi_check(15'(part_base(1) + P_ID), DEAD, 1'b1);
    spi_expect_write_error(15'(part_base(2) + P_CARRIER), 32'h5555_5555);
    probe_during_bist(landed);
    $display("[%0t] BIST took %0.1f us", $time, ($realtime - started) / 1000.0);
    spi_check(REG_STATUS, 32'h0002_0400, 1'b0);
    status_clear(32'h0000_0400);
    spi_check(REG_BIST_RESULT, 32'h0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      model[p].bist();
      ideal[p].bist();
      clear_reference_flag(p);
      decision_due[p] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      weight_history.push_back('{$realtime, i, 64'h0});
    end
    control_value[12] = 1'b0;
    control_history.push_back('{$realtime, control_value});
    spi_check(REG_CONTROL, control_value, 1'b0);
    for (int p = 0; p < 4; p++) begin
      spi_check(15'(part_base(p) + P_CONTROL), model[p].read_reg(P_CONTROL), 1'b0);
      spi_check(15'(part_base(p) + P_CARRIER), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_SEGMENT + 1), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_SEGMENT), 32'h0, 1'b0);
      spi_check(15'(part_base(p) + P_TEMPERATURE), 32'h0, 1'b0);
    end
    spi_check(WEIGHT_BASE + 15'd1, 32'h0, 1'b0);
    spi_check(WEIGHT_BASE + 15'd0, 32'h0, 1'b0);
    check_probed_zeros(landed);

    // No valid axis end_time the tables-loaded bits are set again
    $display("[%0t] reloading with the tables-loaded bits clear", $time);
    for (int p = 0; p < 4; p++) begin
      load_partition_tables(p, 64, -1, 1, 0);
    end
    load_weights(0);
    valid_before = u_out.valid_packets;
    for (int p = 0; p < 4; p++) begin
      open_port(p, MODE_EXACT);
    end
    stream(12000.0, "tables loaded, bits clear");
    for (int p = 0; p < 4; p++) begin
      part_write_between(p, P_CONTROL, model[p].read_reg(P_CONTROL) | 32'h4);
    end
    stream(12000.0, "partition bits set, weight bit clear");
    if (u_out.valid_packets != valid_before) begin
      fail("valid axis word after BIST before the tables-loaded bits were set");
    end
    valid_snapshot = valid_seen;
    control_value[12] = 1'b1;
    control_write_clear(control_value);
    stream(12000.0, "every bit set");
    for (int a = 0; a < 16; a++) begin
      if (valid_seen[a] == valid_snapshot[a]) begin
        fail($sformatf("axis %0d never valid after the tables-loaded bits were set", a));
      end
    end
    stop_all();
    check_axis_count();

    // Break every other SRAM, then the rest; each BIST must name exactly the broken ones
    for (int round = 0; round < 2; round++) begin
      logic [12:0] broken;
      broken = (round == 0) ? 13'h1555 : 13'h0AAA;
      $display("[%0t] BIST with a word broken in SRAMs 0x%04h", $time, broken);
      break_srams(broken);
      run_bist(broken);
    end
    break_srams('0);
  endtask

  // Probe the weight memory, and partition 2, until BIST is done, with a STATUS read after each
  // access. An access whose STATUS read still shows BIST busy was made during BIST, so it must
  // fail at once: a write with the error bit and dropped, a read with the error bit and
  // 0xDEAD0000. The access after the STATUS read that shows the end is not judged, and a write
  // then can land (returned in landed, else 0).
  task automatic probe_during_bist(output logic [31:0] landed);
    logic [47:0] access;
    logic [47:0] previous;
    logic [47:0] result;
    logic [47:0] status;
    realtime     issued;
    realtime     previous_issued;
    int          count;
    int          judged;
    landed = '0;
    count = 0;
    judged = 0;
    previous = '0;
    previous_issued = 0.0;
    while (1) begin
      case (count % 4)
        0, 2: access = {1'b1, WEIGHT_BASE + 15'h012, 32'h5A5A_0001 + 32'(count << 8)};
        1: access = {1'b0, WEIGHT_BASE + 15'h014, 32'h0};
        default: access = {1'b0, 15'(part_base(2) + P_CARRIER + 5), 32'h0};
      endcase
      #(fast_gap_cycles * period_ns);
      spi_transfer(access, status);
      issued = u_spi.issue_time;
      if (count == 0) begin
        check_response(status);
        spi_pending.valid = 0;
      end else begin
        judge_bist_access(previous, previous_issued, result, status);
        judged += status[16];
        if (!status[16]) begin
          break;
        end
      end
      #(fast_gap_cycles * period_ns);
      spi_transfer({1'b0, REG_STATUS, 32'h0}, result);
      if (!result[47]) begin
        fail($sformatf("access 0x%012h during BIST not done at the next frame", access));
      end
      previous = access;
      previous_issued = issued;
      count++;
      if ($realtime - bist_issued > 400000.0) begin
        fail("BIST did not finish within 400 us");
        break;
      end
    end

    // Fetch the outcome of the access that met the end
    #(fast_gap_cycles * period_ns);
    spi_transfer({1'b0, REG_SCRATCH, 32'h0}, result);
    if (access[47] && !result[46]) begin
      landed = access[31:0];
    end
    u_spi.issued_previous = 1;
    spi_issued = u_spi.issue_time;
    $display("[%0t] %0d accesses during BIST judged, STATUS 0x%08h at the end", $time, judged, status[31:0]);
    if (!status[17]) begin
      fail($sformatf("STATUS 0x%08h after BIST busy fell, expected BIST done", status[31:0]));
    end
  endtask

  task automatic judge_bist_access(input logic [47:0] access, input realtime issued, input logic [47:0] result,
                                   input logic [47:0] status);
    string what;
    what = $sformatf("%s of 0x%04h %0.1f us after BIST_START", access[47] ? "write" : "read", access[46:32],
                     (issued - bist_issued) / 1000.0);
    if (model_trace) begin
      $display("[%0t] %s: data 0x%08h error %0d, then STATUS 0x%08h", $time, what, result[31:0], result[46],
               status[31:0]);
    end
    if (status[16] && (!result[46] || !access[47] && result[31:0] != DEAD)) begin
      fail($sformatf("%s gave 0x%08h error %0d with STATUS 0x%08h read after it, expected the error bit%s",
                     what, result[31:0], result[46], status[31:0], access[47] ? "" : " and 0xDEAD0000"));
    end
  endtask

  // Words that the probes reached hold zeros after BIST, unless a write after the end landed
  task automatic check_probed_zeros(input logic [31:0] landed);
    spi_check(WEIGHT_BASE + 15'h014, 32'h0, 1'b0);
    spi_check(WEIGHT_BASE + 15'h015, 32'h0, 1'b0);
    spi_check(15'(part_base(2) + P_CARRIER + 5), 32'h0, 1'b0);
    if (landed == '0) begin
      spi_check(WEIGHT_BASE + 15'h012, 32'h0, 1'b0);
      spi_check(WEIGHT_BASE + 15'h013, 32'h0, 1'b0);
    end else begin
      spi_check(WEIGHT_BASE + 15'h012, landed, 1'b0);
      $display("[%0t] write 0x%08h to weight word 9 landed after BIST", $time, landed);
    end
  endtask

  // Weight memory accesses for the whole of BIST, on words that hold data before it
  task automatic test_bist_busy();
    logic [31:0] landed;
    watchdog_ns = 1.0e6;
    chip_reset(320.0);
    spi_expect(REG_ID, CHIP_ID, 1'b0, "ID after reset");
    weight_write(9, 64'h1357_9BDF_2468_ACE0);
    weight_write(10, 64'h0F1E_2D3C_4B5A_6978);
    part_write(2, P_CARRIER + 5, 32'h0BAD_CAFE);
    spi_check(WEIGHT_BASE + 15'h012, 32'h2468_ACE0, 1'b0);
    spi_check(WEIGHT_BASE + 15'h015, 32'h0F1E_2D3C, 1'b0);
    $display("[%0t] BIST with the weight memory probed until it is done", $time);
    spi_write(REG_BIST_START, 32'h1);
    probe_during_bist(landed);
    $display("[%0t] BIST took %0.1f us", $time, ($realtime - bist_issued) / 1000.0);
    spi_check(REG_BIST_RESULT, 32'h0, 1'b0);
    check_probed_zeros(landed);
    spi_check(REG_STATUS, 32'h0002_0400, 1'b0);
    spi_flush(spi_response);
  endtask

  // ---------------------------------------------------------------------
  // ADC frame errors

  longint valid_snapshot [16];
  longint invalid_snapshot [16];

  task automatic take_snapshot();
    valid_snapshot = valid_seen;
    invalid_snapshot = invalid_seen;
  endtask

  // Every axis of a partition must have shown the given validity since the snapshot
  task automatic expect_seen(int p, bit valid, string what);
    for (int a = 4 * p; a < 4 * p + 4; a++) begin
      if (valid && valid_seen[a] == valid_snapshot[a]) begin
        fail($sformatf("axis %0d: no valid word %s", a, what));
      end
      if (!valid && invalid_seen[a] == invalid_snapshot[a]) begin
        fail($sformatf("axis %0d: no invalid word %s", a, what));
      end
    end
  endtask

  task automatic test_frame();
    watchdog_ns = 3.0e6;
    check_port_pair();
    default_setup(16);
    bring_up(16, -1, 1, 0, 1'b1);
    start_all(16, MODE_EXACT);
    stream(4000.0, "traffic");

    // Missing marker on port 1, late marker on port 2
    $display("[%0t] missing marker on port 1", $time);
    take_snapshot();
    u_adc1.missing_next = 1;
    stream(4000.0, "after the missing marker");
    expect_seen(1, 0, "after the missing marker");
    $display("[%0t] late marker on port 2", $time);
    take_snapshot();
    u_adc2.late_by = 3;
    stream(4000.0, "after the late marker");
    expect_seen(2, 0, "after the late marker");
    spi_check(REG_STATUS, status_base | 32'h0000_0006, 1'b0);
    status_clear(32'h0000_0006);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    take_snapshot();
    stream(3000.0, "recovered");
    expect_seen(1, 1, "after recovery");
    expect_seen(2, 1, "after recovery");

    // One more late sample puts port 2 half a frame from port 0, which the reference table
    // still decides one way
    $display("[%0t] late marker on port 2, half a frame from the reference", $time);
    take_snapshot();
    u_adc2.late_by = 1;
    stream(4000.0, "after the half-frame shift");
    expect_seen(2, 0, "after the half-frame shift");
    spi_check(REG_STATUS, status_base | 32'h0000_0004, 1'b0);
    status_clear(32'h0000_0004);
    take_snapshot();
    stream(3000.0, "aligned half a frame off");
    expect_seen(2, 1, "after the half-frame shift");

    // Early marker on port 3: whether its cut frame counts is left open, so values are not judged
    // The marker moves port 3 from 20 ns after port 0 to 20 ns before it. The frame error
    // clears its relations, so it takes the nearest frame start, not the relation it had, and
    // the bench counts its frames on to compare the relations that it takes.
    $display("[%0t] early marker on port 3", $time);
    check_mode[3] = MODE_IGNORE;
    feed_active[3] = 0;
    clear_partition_expectations(3);
    counted[3] = 1;
    take_snapshot();
    u_adc3.early_slot = 4;
    stream(2500.0, "after the early marker");
    expect_seen(3, 0, "after the early marker");
    take_snapshot();
    stream(3000.0, "port 3 running on");
    expect_seen(3, 1, "after the early marker had passed");
    spi_check(REG_STATUS, status_base | 32'h0000_0008, 1'b0);
    status_clear(32'h0000_0008);
    renew_partition(3, MODE_EXACT);
    stream(3000.0, "port 3 compared again");

    // Port 0 disabled and enabled again in mid-traffic, its frames moved 40 ns later meanwhile
    // A disable keeps the relations, so partition 0 aligns on partition 1 by their relation,
    // which then stands one frame from the nearest frame start. The FIFO overflow and the
    // partition resets below must keep it.
    $display("[%0t] port 0 disabled and enabled again", $time);
    check_mode[0] = MODE_IGNORE;
    feed_active[0] = 0;
    clear_partition_expectations(0);
    counted[0] = 1;
    control_value[0] = 1'b0;
    control_write(control_value);
    shift_frames(0, 4);
    set_logging(0, 1);
    set_markers(0, 1);
    #(1500.0);
    take_snapshot();
    control_value[0] = 1'b1;
    control_write(control_value);
    stream(2500.0, "port 0 enabled again");
    expect_seen(0, 0, "after the port was enabled again");
    take_snapshot();
    stream(3000.0, "port 0 running on");
    expect_seen(0, 1, "after the port was enabled again");
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    renew_partition(0, MODE_EXACT);
    stream(3000.0, "port 0 compared again");

    // FIFO overflow while the core clock stops
    $display("[%0t] core clock stopped for 400 ns", $time);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = MODE_IGNORE;
      feed_active[p] = 0;
      clear_partition_expectations(p);
    end
    #(1000.0);
    @(negedge core_clk);
    core_clock_hold = 1;
    #(400.0);
    core_clock_hold = 0;
    #(2000.0);
    spi_check(REG_STATUS, status_base | 32'h0000_00F0, 1'b0);
    status_clear(32'h0000_00F0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    renew_partitions(4'hF, MODE_EXACT);
    stream(2500.0, "after the overflow");
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // PWM phase

  realtime previous_issue = 0.0;

  task automatic pwm_phase_at(realtime target, int step, string what);
    logic [31:0] data;
    bit          error;
    spi_wait_issue(target);
    spi_issue(1'b0, REG_PWM_PHASE, 32'h0, 0.0, '{default: 0});
    previous_issue = spi_issued;
    spi_pending.valid = 0;
    spi_flush(spi_response);
    data = spi_response[31:0];
    check_pwm_value(data, step, what);
  endtask

  task automatic check_pwm_value(logic [31:0] data, int step, string what);
    longint low;
    longint high;
    longint value;
    realtime edge_time;
    edge_time = u_pwm.edge_before(previous_issue);
    value = longint'(data[23:0]);
    if (data[31:24] != 8'h0) begin
      fail($sformatf("PWM_PHASE %s read 0x%08h with the sync on time", what, data));
      return;
    end
    low = longint'(step) * ($rtoi((previous_issue - edge_time) / period_ns) - 8);
    high = longint'(step) * ($rtoi((previous_issue - edge_time) / period_ns) + 48);
    if (low < 0) begin
      low = 0;
    end
    if (value < low || value > high) begin
      fail($sformatf("PWM_PHASE %s read %0d, expected %0d to %0d", what, value, low, high));
    end
  endtask

  task automatic pwm_late_at(realtime target, string what);
    spi_wait_issue(target);
    spi_issue(1'b0, REG_PWM_PHASE, 32'h0, 0.0, '{default: 0});
    spi_pending.valid = 0;
    spi_flush(spi_response);
    if (spi_response[31:0] != 32'h01FF_FFFF) begin
      fail($sformatf("PWM_PHASE %s read 0x%08h, expected the late flag and full scale", what,
                     spi_response[31:0]));
    end
  endtask

  task automatic pwm_run(real pwm_period, int reads, string name);
    int      step;
    realtime first;
    realtime skipped;
    step = int'((longint'(1) << 24) / longint'($rtoi(pwm_period / period_ns) + 2));
    $display("[%0t] %s PWM, PWM_STEP %0d", $time, name, step);
    spi_write_checked(REG_PWM_STEP, 32'(step), 1'b0);
    spi_check(REG_PWM_STEP, 32'(step), 1'b0);
    first = $realtime + 3000.0;
    u_pwm.start(pwm_period, pwm_period / 20.0, first - $realtime);
    for (int i = 0; i < reads; i++) begin
      realtime target;
      target = first + pwm_period * $itor(i / 2) + pwm_period * (0.3 + 0.3 * $itor(i % 2) + 0.03 * $itor(i % 5));
      if (target < $realtime + 2200.0) begin
        target += pwm_period * $ceil(($realtime + 2200.0 - target) / pwm_period);
      end
      pwm_phase_at(target, step, $sformatf("%s read %0d", name, i));
    end

    // Leave out one sync; the accumulator then holds at full scale with the late bit
    skipped = u_pwm.last_edge + pwm_period;
    while (skipped < $realtime + 2500.0) begin
      skipped += pwm_period;
    end
    if ($realtime < skipped - pwm_period + 10.0) begin
      #(skipped - pwm_period + 10.0 - $realtime);
    end
    u_pwm.skip(1);
    pwm_late_at(skipped + 0.5 * pwm_period, $sformatf("%s after a late sync", name));
    pwm_phase_at(skipped + 1.3 * pwm_period, step, $sformatf("%s after the sync came back", name));
    u_pwm.stop();
  endtask

  task automatic test_pwm();
    watchdog_ns = 2.0e6;
    chip_reset(320.0);
    spi_check(REG_PWM_PHASE, 32'h0, 1'b0);
    pwm_run(2000.0, 10, "500 kHz");
    #(5000.0);
    pwm_run(100000.0, 6, "10 kHz");

    // A zero step keeps the phase at its restart value
    spi_write_checked(REG_PWM_STEP, 32'h0, 1'b0);
    u_pwm.start(5000.0, 200.0, 0.0);
    #(8000.0);
    spi_check(REG_PWM_PHASE, 32'h0, 1'b0);
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    u_pwm.stop();
    spi_flush(spi_response);
  endtask

  // ---------------------------------------------------------------------
  // Weights: torn words and set switches

  task automatic test_weights();
    logic [63:0] word;
    watchdog_ns = 3.0e6;
    default_setup(16);
    bring_up(16, -1, 1, 0, 1'b1);
    load_weights(1);
    start_all(16, MODE_EXACT);
    stream(4000.0, "traffic");

    // Upper half written, lower half later: plane 0 keeps the old word end_time the commit
    word = weights_of(2, 5);
    $display("[%0t] upper half of weight word 0", $time);
    spi_wait_issue(between_plane0($realtime + 2200.0, 0.5));
    spi_write_checked(WEIGHT_BASE + 15'd1, word[63:32], 1'b0);
    stream(4000.0, "upper half only");
    spi_check(WEIGHT_BASE + 15'd1, 32'(weights_of(0, 0) >> 32), 1'b0);
    $display("[%0t] lower half of weight word 0", $time);
    spi_wait_issue(between_plane0($realtime + 2200.0, 0.5));
    spi_issue(1'b1, WEIGHT_BASE + 15'd0, word[31:0], deadline_ns(), '{default: 0});
    weight_history.push_back('{spi_issued, 0, word});
    spi_flush(spi_response);
    stream(4000.0, "new word 0");
    spi_check(WEIGHT_BASE + 15'd1, word[63:32], 1'b0);
    spi_check(WEIGHT_BASE + 15'd0, word[31:0], 1'b0);

    // Weight set switches, taken at the next read of plane 0
    for (int i = 0; i < 4; i++) begin
      int set;
      set = (i == 0) ? 1 : (i == 1) ? 3 : (i == 2) ? 0 : 1;
      $display("[%0t] weight set %0d", $time, set);
      control_value[14:13] = 2'(set);
      control_write_at(between_plane0($realtime + 2200.0, (i == 3) ? 0.3 : 0.5), control_value);
      stream(4000.0, "after the set switch");
    end
    spi_check(REG_STATUS, status_base | 32'h0, 1'b0);
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Weight set switches with port 0 disabled, ports 0 and 1 disabled, port 3 alone enabled and
  // every port enabled. The running planes must take each new set within two periods, starting
  // with the lowest-numbered running plane, so that no period mixes the sets.

  // Issue time a fraction of a period after a read that takes the weight set, after the given time
  function automatic realtime between_takes(realtime after, real fraction);
    realtime t;
    t = take_reads[$] + plane0_period_ns() * fraction;
    while (t < after) begin
      t += plane0_period_ns();
    end
    return t;
  endfunction

  // Close port p at a frame start, so that its partition takes no sample that the model lacks
  task automatic close_at_frame(int p);
    set_markers(p, 0);
    #(400.0);
    close_port(p);
  endtask

  task automatic judge_switch(realtime written, int old_set, int new_set, int first_plane, string what);
    realtime first;
    int      first_axis;
    first = -1.0;
    first_axis = -1;
    foreach (sets_used[i]) begin
      if (sets_used[i].set == new_set && (first < 0.0 || sets_used[i].estimate < first)) begin
        first = sets_used[i].estimate;
        first_axis = sets_used[i].axis;
      end
    end
    foreach (sets_used[i]) begin
      if (sets_used[i].set == new_set && sets_used[i].estimate < written) begin
        fail($sformatf("%s: axis %0d read at %0.1f ns in set %0d before the write at %0.1f ns", what,
                       sets_used[i].axis, sets_used[i].estimate, new_set, written));
        return;
      end
    end
    if (first < 0.0) begin
      fail($sformatf("%s: no axis word in set %0d after the write at %0.1f ns, %0d words in set %0d", what,
                     new_set, written, sets_used.size(), old_set));
      return;
    end
    $display("[%0t] %s: set %0d written at %0.1f ns, first read by plane %0d at %0.1f ns", $time, what, new_set,
             written, first_axis / 2, first);
    if (first - written > 2.0 * plane0_period_ns()) begin
      fail($sformatf("%s: set %0d first read at %0.1f ns, more than two periods after the write at %0.1f ns",
                     what, new_set, first, written));
    end
    if (first_axis / 2 != first_plane) begin
      fail($sformatf("%s: set %0d first read by plane %0d, inside a period that starts at plane %0d", what,
                     new_set, first_axis / 2, first_plane));
    end
    foreach (sets_used[i]) begin
      if (sets_used[i].set == old_set && sets_used[i].estimate > first) begin
        fail($sformatf("%s: axis %0d read at %0.1f ns in set %0d, after axis %0d read at %0.1f ns in set %0d",
                       what, sets_used[i].axis, sets_used[i].estimate, old_set, first_axis, first, new_set));
      end
    end
  endtask

  task automatic run_weight_sets();
    logic [3:0] configs [4] = '{4'hE, 4'hC, 4'h8, 4'hF};
    logic [3:0] running;
    watchdog_ns = $realtime + 1.5e6;
    default_setup(16);
    status_clear(32'h0000_07FF);
    for (int p = 0; p < 4; p++) begin
      configure_partition(p);
    end
    control_value[12] = 1'b1;
    control_value[14:13] = 2'd0;
    control_write(control_value);
    set_watch = 1;
    watched_sets = '{0, 1};
    running = 4'h0;
    foreach (configs[i]) begin
      int lowest;
      lowest = 0;
      while (!configs[i][lowest]) begin
        lowest++;
      end
      $display("[%0t] ports 0x%01h enabled", $time, configs[i]);
      for (int p = 0; p < 4; p++) begin
        if (running[p] && !configs[i][p]) begin
          close_at_frame(p);
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (!running[p] && configs[i][p]) begin
          open_port(p, MODE_EXACT);
        end
      end
      running = configs[i];
      stream(3000.0, "ports settled");

      // Switch to the other set and back
      for (int switches = 0; switches < 2; switches++) begin
        int old_set;
        old_set = control_value[13];
        control_value[14:13] = 2'(1 - old_set);
        sets_used.delete();
        control_write_at(between_takes($realtime + 2200.0, 0.3 + 0.1 * $itor($urandom_range(4))), control_value);
        stream(4000.0, $sformatf("set %0d", 1 - old_set));
        judge_switch(control_history[$].at, old_set, 1 - old_set, 2 * lowest,
                     $sformatf("ports 0x%01h enabled", configs[i]));
      end
    end
    set_watch = 0;
    stop_all();
    status_clear(32'h0000_07FF);
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Ports 2 and 3 on one clock with one signal, stopped together in the
  // middle of a frame. Both partitions adapt from zero, so every sample that
  // a port takes moves a coefficient, and the two banks must read the same.

  task automatic check_port_pair();
    logic [31:0] word [2];
    bit          error;
    int          moved;
    chip_reset(320.0);
    spi_expect(REG_ID, CHIP_ID, 1'b0, "ID after reset");

    // Copy one source to the other between launches
    set_signal(2, 16, 0, 60, 3000, 10);
    @(negedge u_adc2.adc_clk);
    u_adc3.amplitude = u_adc2.amplitude;
    u_adc3.carrier_phase = u_adc2.carrier_phase;
    u_adc3.offset = u_adc2.offset;
    u_adc3.signal_frames = u_adc2.signal_frames;
    u_adc3.noise_amplitude = u_adc2.noise_amplitude;
    u_adc3.ripple_amplitude = u_adc2.ripple_amplitude;
    u_adc3.noise_state = u_adc2.noise_state;
    set_markers(2, 1);
    set_markers(3, 1);

    // Adapt with a small step, so that no error reaches zero
    for (int p = 2; p < 4; p++) begin
      part_write(p, P_STEP, 32'd4);
      part_write(p, P_CONTROL, 32'h1);
    end

    // Enable and disable both ports with one write each
    $display("[%0t] ports 2 and 3 enabled together", $time);
    control_value[3:2] = 2'b11;
    control_write(control_value);
    #(3000.0);
    control_value[3:2] = 2'b00;
    control_write(control_value);
    $display("[%0t] ports 2 and 3 disabled together", $time);
    #(1000.0);

    // Compare the two banks
    moved = 0;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < CANCEL_TAPS; k++) begin
        for (int p = 2; p < 4; p++) begin
          spi_read(15'(part_base(p) + P_COEF + 16 * c + k), word[p - 2], error);
          if (error) begin
            fail($sformatf("coefficient read of partition %0d channel %0d tap %0d failed", p, c, k));
          end
        end
        if (word[0] != word[1]) begin
          fail($sformatf("ports 2 and 3 took other samples: channel %0d tap %0d reads 0x%08h and 0x%08h",
                         c, k, word[0], word[1]));
        end
        if (word[0] != 32'h0) begin
          moved++;
        end
      end
    end
    $display("[%0t] %0d of %0d coefficients moved, equal in both partitions", $time, moved, 8 * CANCEL_TAPS);
    if (moved < 8) begin
      fail($sformatf("only %0d coefficients moved while the ports ran", moved));
    end
    report_progress("port pair");
  endtask

  // ---------------------------------------------------------------------
  // M = 24 with adapting cancellers at a constant PWM phase

  task automatic test_period();
    watchdog_ns = 3.0e6;
    default_setup(24);
    for (int p = 0; p < 4; p++) begin
      setup[p].adapt = 1;
      setup[p].mu = 7;
      setup[p].temperatures = (p == 1);
      set_signal(p, 24, 0, 6, 0, 100);
    end
    bring_up(24, 0, 2, 1, 1'b1);
    start_all(24, MODE_EXACT);
    start_rate();
    stream(50000.0, "M = 24");
    close_rate();
    print_rate("axis_rate_m24_pct");
    if (rate_matched != rate_expected || rate_expected == 0) begin
      fail($sformatf("axis rate below 100 percent at M = 24: %0d of %0d", rate_matched, rate_expected));
    end
    stop_all();
    #(2000.0);

    // Per-channel state read back against the model
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 8; c += 5) begin
        spi_check(15'(part_base(p) + P_COEF + 16 * c), model[p].read_reg(P_COEF + 16 * c), 1'b0);
        spi_check(15'(part_base(p) + P_COEF + 16 * c + CANCEL_TAPS - 1),
                  model[p].read_reg(P_COEF + 16 * c + CANCEL_TAPS - 1), 1'b0);
      end
      spi_check(15'(part_base(p) + P_I + 2), model[p].read_reg(P_I + 2), 1'b0);
      spi_check(15'(part_base(p) + P_Q + 7), model[p].read_reg(P_Q + 7), 1'b0);
      spi_check(15'(part_base(p) + P_PHASE + 6), model[p].read_reg(P_PHASE + 6), 1'b0);
    end
    spi_check(REG_STATUS, status_base | 32'h0000_000F, 1'b0);
    status_clear(32'h0000_000F);
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Period reference in the second half of its frame. Partition 1 aligns to
  // partition 3 alone, whose frames start about 20 ns after its own, so every
  // decision of partition 1 takes a row of the table with ref_late high.

  task automatic test_reference();
    watchdog_ns = $realtime + 1.5e6;
    default_setup(16);
    bring_up(16, 0, 2, 0, 1'b1);
    configure_partition(1);
    configure_partition(3);
    control_value[12] = 1'b1;
    control_write(control_value);

    // Reference running alone
    $display("[%0t] port 3 alone", $time);
    open_port(3, MODE_EXACT);
    stream(3000.0, "partition 3 alone");

    // Align partition 1 twice, at other frames of its reference
    for (int round = 0; round < 2; round++) begin
      $display("[%0t] port 1 aligned to partition 3, round %0d", $time, round);
      if (round == 0) begin
        open_port(1, MODE_EXACT);
      end else begin
        renew_partition(1, MODE_EXACT);
      end
      stream(5000.0, "partition 1 on partition 3");
    end
    $display("[%0t] %0d decisions of partition 1 on a reference in the second half of frame 0 or M-1",
             $time, late_alignments[1]);
    if (late_alignments[1] < 2) begin
      fail($sformatf("partition 1 took %0d decisions on a late reference, expected 2", late_alignments[1]));
    end
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Every partition ends its windows in frame 7, so the planes of all four
  // fill the probe store at once and queue for the weight memory

  task automatic test_planes();
    watchdog_ns = 1.5e6;
    default_setup(16);
    bring_up(16, 0, 2, 0, 1'b1);
    for (int p = 0; p < 4; p++) begin
      configure_partition(p);
      part_write(p, P_WINDOW_END, 32'd7);
    end
    control_value[12] = 1'b1;
    control_write(control_value);
    $display("[%0t] every window ends in frame 7", $time);
    for (int p = 0; p < 4; p++) begin
      open_port(p, MODE_EXACT);
    end
    start_rate();
    stream(9000.0, "windows ending together");
    close_rate();
    $display("[%0t] %0d of %0d axis words of completed periods received", $time, rate_matched, rate_expected);
    if (rate_matched != rate_expected || rate_expected == 0) begin
      fail($sformatf("axis rate below 100 percent with the windows together: %0d of %0d",
                     rate_matched, rate_expected));
    end
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Partitions 0 and 1 realigned in turn, on ports half a frame apart

  realtime axis_arrival [16];
  realtime valid_arrival [16];

  // Arrival of partition p's first axis word after partition q's, within one carrier period
  function automatic real axis_spacing(int p, int q);
    real carrier;
    real offset;
    carrier = 80.0 * $itor(setup[p].period);
    offset = axis_arrival[4 * p] - axis_arrival[4 * q];
    return offset - carrier * $floor(offset / carrier);
  endfunction

  task automatic test_tie();
    real     spacing [2][2];
    real     shift;
    real     carrier;
    realtime since;
    int      moved;
    string   shifts;
    watchdog_ns = $realtime + 1.5e6;
    default_setup(16);
    bring_up(16, 0, 2, 0, 1'b1);
    carrier = 80.0 * $itor(setup[0].period);
    start_all(16, MODE_EXACT);
    stream(4000.0, "all four ports");
    $display("[%0t] port 1 runs %0.1f ns after port 0", $time, tie_ns);

    // Note the spacing of partitions 0 and 1 to partitions 2 and 3 on the output bus
    for (int p = 0; p < 2; p++) begin
      for (int q = 2; q < 4; q++) begin
        spacing[p][q - 2] = axis_spacing(p, q);
      end
    end

    // Realign partitions 0 and 1 in turn, each time to the other, and compare the spacing
    // A move of one frame can show as little as a third of a frame on the output bus, where the
    // words of two partitions queue, so any shift beyond the crossing's 2 cycles counts.
    moved = 0;
    for (int step = 1; step <= 6; step++) begin
      int part;
      part = (step - 1) % 2;
      since = $realtime;
      renew_partition(part, MODE_EXACT);
      stream(4000.0, $sformatf("partition %0d realigned", part));
      shifts = "";
      for (int p = 0; p < 2; p++) begin
        if (axis_arrival[4 * p] < since) begin
          fail($sformatf("no axis word of partition %0d after realignment %0d", p, step));
          continue;
        end
        for (int q = 2; q < 4; q++) begin
          shift = axis_spacing(p, q) - spacing[p][q - 2];
          shift -= carrier * $floor(shift / carrier + 0.5);
          shifts = {shifts, $sformatf(" %0d on %0d %0.1f", p, q, shift)};
          if (shift > 2.5 * period_ns || shift < -2.5 * period_ns) begin
            moved++;
            fail($sformatf("realignment %0d moved partition %0d by %0.1f ns against partition %0d",
                           step, p, shift, q));
          end
          spacing[p][q - 2] = axis_spacing(p, q);
        end
      end
      $display("[%0t] realignment %0d, axis words moved by (ns):%s", $time, step, shifts);
    end
    $display("[%0t] %0d moves of partitions 0 and 1 in 6 realignments", $time, moved);

    // Renew every partition and enable all ports in one write
    // One count starts alone, and the others wait while it runs and is not yet eligible, then
    // align on it by their relations. The values are compared bit for bit.
    for (int round = 1; round <= 4; round++) begin
      renew_together(MODE_EXACT);
      stream(4000.0, $sformatf("every port enabled in one write, round %0d", round));
    end
    stop_all();
    check_axis_count();
  endtask

  task automatic renew_together(int mode);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = MODE_IGNORE;
      feed_active[p] = 0;
      clear_partition_expectations(p);
      control_value[p] = 1'b0;
    end
    control_write(control_value);
    for (int p = 0; p < 4; p++) begin
      set_markers(p, 0);
    end

    // Reset the partitions with their ports disabled
    control_value[11:8] = 4'hF;
    control_write(control_value);
    control_value[11:8] = 4'h0;
    control_write(control_value);
    #(2000.0);
    for (int p = 0; p < 4; p++) begin
      clear_partition_expectations(p);
      model[p].reset();
      ideal[p].reset();
      clear_reference_flag(p);
      decision_due[p] = 0;
      configure_partition(p);
    end

    // Enable the ports together and start their markers in the same step
    control_value[3:0] = 4'hF;
    control_write(control_value);
    core_cycles(2);
    #(300.0);
    for (int p = 0; p < 4; p++) begin
      set_logging(p, 1);
      expect_slot[p] = 0;
      waiting_marker[p] = 1;
      gap_pending[p] = 1;
      check_mode[p] = mode;
      feed_active[p] = 1;
      align_signal(p);
    end
    for (int p = 0; p < 4; p++) begin
      set_markers(p, 1);
    end
  endtask

  // ---------------------------------------------------------------------
  // Choice of reference, after a chip reset that clears every relation. Port 3 starts alone and
  // port 2 aligns on it. Port 1, with no relation, must take the elder partition 3 and not
  // partition 2, whose nearest frame start is a frame from partition 3's as port 1 sees them.
  // Partition 2 then realigns, related to both, and must again take partition 3. Last, port 0
  // starts alone while the others are down, so that they forget their relations, and
  // partition 3 must align on the elder partition 0 by its nearest frame start, a frame from
  // where its former relation to partition 2 would put it.

  // Reference decisions of each partition since a snapshot
  function automatic int taken_since(int p, int r, int snapshot [4][4]);
    return references_taken[p][r] - snapshot[p][r];
  endfunction

  task automatic test_choice();
    int snapshot [4][4];
    int unrelated;
    int related;
    int after_forgetting;
    int crowded;
    int forgot;
    int remembered;
    watchdog_ns = $realtime + 1.0e6;
    for (int p = 0; p < 4; p++) begin
      close_port(p);
    end

    // Place ports 1 to 3 at 0, 53 and 27 ns after port 0. Every alignment of the scenario then
    // compares its sample of channel 0 with a reference's sample of channel 4 at least 13 ns
    // away, two core cycles, so that none of them meets the crossing.
    place_port(1, 0.0);
    place_port(2, 53.0);
    place_port(3, 27.0);
    $display("[%0t] frames of ports 1 to 3 at%s ns from port 0", $time, frame_positions());
    chip_reset(320.0);
    for (int p = 0; p < 4; p++) begin
      configure_partition(p);
    end
    control_value[12] = 1'b1;
    control_write(control_value);
    crowded = crowded_alignments[1] + crowded_alignments[2] + crowded_alignments[3];
    forgot = forgotten[1] + forgotten[2] + forgotten[3];

    open_port(3, MODE_EXACT);
    stream(3000.0, "partition 3 alone");
    open_port(2, MODE_EXACT);
    stream(4000.0, "partition 2 on partition 3");

    // Elder of the eligible partitions, none related
    snapshot = references_taken;
    open_port(1, MODE_EXACT);
    stream(4000.0, "partition 1, unrelated, on partitions 2 and 3");
    unrelated = taken_since(1, 3, snapshot);

    // Elder of the related partitions
    snapshot = references_taken;
    renew_partition(2, MODE_EXACT);
    stream(4000.0, "partition 2, related, on partitions 1 and 3");
    related = taken_since(2, 3, snapshot);

    // Relations forgotten while an unrelated partition runs alone
    for (int p = 1; p < 4; p++) begin
      close_port(p);
    end
    #(1000.0);
    open_port(0, MODE_EXACT);
    stream(3000.0, "partition 0 alone, the others down");
    remembered = 0;
    for (int p = 1; p < 4; p++) begin
      remembered += holds_relations(p);
    end
    renew_partition(2, MODE_EXACT);
    stream(4000.0, "partition 2 on partition 0");
    snapshot = references_taken;
    renew_partition(3, MODE_EXACT);
    stream(4000.0, "partition 3, its relations forgotten, on partitions 0 and 2");
    after_forgetting = taken_since(3, 0, snapshot);

    crowded = crowded_alignments[1] + crowded_alignments[2] + crowded_alignments[3] - crowded;
    forgot = forgotten[1] + forgotten[2] + forgotten[3] - forgot;
    $display("[%0t] decisions of 1 on 3: %0d, of 2 on 3: %0d, of 3 on 0: %0d, with two references eligible: %0d",
             $time, unrelated, related, after_forgetting, crowded);
    $display("[%0t] %0d partitions forgot their relations, %0d kept some", $time, forgot, remembered);
    if (unrelated < 1 || related < 1 || after_forgetting < 1 || crowded < 3 || forgot < 1 || remembered > 0) begin
      fail("the partitions did not align on the references that the scenario sets up");
    end
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Early markers at every position of a frame on port 3, three rounds at random phases of the
  // ADC clock against the core clock. The port drops each early marker with the samples up to
  // the next marker, so every channel's samples stay 8 cycles apart at the partition. The
  // markers stop right after each early one, and the canceller of partition 3, adapting at
  // the largest step, must then read as the model gives it sample by sample. Each early marker
  // at position k moves port 3 by 10k ns, and the order of the positions keeps its frames 50
  // to 20 ns after port 0's, clear of the point where its alignment on partition 0 meets
  // channels 3 and 4 of the reference.

  task automatic run_early_markers();
    int order [3][7] = '{'{1, 2, 4, 3, 6, 7, 5}, '{3, 1, 2, 5, 4, 6, 7}, '{1, 2, 4, 3, 6, 7, 5}};
    watchdog_ns = $realtime + 1.0e6;
    default_setup(16);
    status_clear(32'h0000_07FF);
    set_adc_period(10.0);
    place_frames(1, 10.0);
    place_frames(2, 20.0);
    place_frames(3, 60.0);
    setup[3].adapt = 1;
    setup[3].mu = 0;
    $display("[%0t] early markers on port 3, partition 3 adapting at mu = 0", $time);
    start_all(16, MODE_EXACT);
    stream(3000.0, "all four ports");

    // Follow partition 3 by its canceller alone, since an early marker breaks its count
    check_mode[3] = MODE_IGNORE;
    feed_active[3] = 0;
    clear_partition_expectations(3);
    counted[3] = 1;
    canceller = model[3].copy();
    canceller_port = 3;
    foreach (order[round, i]) begin
      #($itor($urandom_range(1600)) / 10.0);
      u_adc3.early_slot = order[round][i];
      while (u_adc3.early_slot != 0) begin
        @(posedge core_clk);
      end
      set_markers(3, 0);
      #(200.0);
      spi_check(15'(part_base(3) + P_COEF), canceller.read_reg(P_COEF), 1'b0);
      set_markers(3, 1);
      #(300.0);
    end
    report_progress("21 early markers");

    // Stop port 3 at a frame start and compare both taps of two channels
    stop_port(3);
    canceller_port = -1;
    for (int c = 0; c < 8; c += 7) begin
      for (int k = 0; k < CANCEL_TAPS; k++) begin
        part_expect(3, P_COEF + 16 * c + k, canceller.read_reg(P_COEF + 16 * c + k),
                    $sformatf("P_COEF of channel %0d tap %0d after the early markers", c, k));
      end
    end
    spi_check(REG_STATUS, status_base | 32'h0000_0008, 1'b0);
    status_clear(32'h0000_0008);
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Realignment after a missing marker. Port 1 runs a little ahead of port 0 and port 3 as
  // far behind it, on one ADC clock that is slow against the core clock, so the crossing
  // phase moves. Ports 1 and 3 in turn leave out the marker where their counts would step
  // into frame 0, and each partition must then take the nearest frame start again.

  // Frame and next slot of ADC source p
  function automatic longint source_frame(int p, output int slot);
    case (p)
      0: begin slot = u_adc0.slot; return u_adc0.frame; end
      1: begin slot = u_adc1.slot; return u_adc1.frame; end
      2: begin slot = u_adc2.slot; return u_adc2.frame; end
      default: begin slot = u_adc3.slot; return u_adc3.frame; end
    endcase
  endfunction

  // Leave out the marker of port p where the count of its partition, which the bench follows,
  // would step into frame 0
  task automatic miss_frame_zero(int p);
    int slot;
    do begin
      @(posedge core_clk);
      void'(source_frame(p, slot));
    end while (model[p].waiting || model[p].frame != setup[p].period - 1 || slot < 3 || slot > 6);
    case (p)
      0: u_adc0.missing_next = 1;
      1: u_adc1.missing_next = 1;
      2: u_adc2.missing_next = 1;
      default: u_adc3.missing_next = 1;
    endcase
  endtask

  localparam real LEAD_NS = 15.0;
  localparam int  REALIGNMENTS = 20;

  task automatic run_realign_missing();
    real     spacing [4];
    real     shift;
    realtime since;
    int      moved [4];
    watchdog_ns = $realtime + 1.5e6;
    default_setup(16);
    status_clear(32'h0000_07FF);

    // Run the shared ADC clock 200 ppm slow, its edges on odd picoseconds and the core clock's on
    // even ones, so that the two never meet as the phase moves
    set_adc_period(10.002);
    u_adc0.place_edges(u_adc0.last_rise_ns, 0.001);
    u_adc1.launch_ns = u_adc0.launch_ns;
    u_adc2.launch_ns = u_adc0.launch_ns;
    u_adc3.launch_ns = u_adc0.launch_ns;
    place_frames(1, -LEAD_NS);
    place_frames(2, 0.0);
    place_frames(3, LEAD_NS);
    $display("[%0t] port 1 leads port 0 by %0.1f ns and port 3 trails it as much, ADC clock %0.3f ns", $time,
             LEAD_NS, adc_period_ns);
    start_all(16, MODE_EXACT);
    stream(4000.0, "all four ports");
    for (int p = 0; p < 4; p++) begin
      spacing[p] = axis_spacing(p, 0);
      moved[p] = 0;
    end

    // Realign partitions 1 and 3 in turn, each compared with where it started on the output bus
    for (int round = 0; round < 2 * REALIGNMENTS; round++) begin
      int p;
      p = (round % 2 == 0) ? 1 : 3;
      since = $realtime;
      miss_frame_zero(p);
      stream(3000.0, $sformatf("partition %0d realigned after a missing marker", p));
      if (axis_arrival[4 * p] < since + 1000.0 || axis_arrival[0] < since + 1000.0) begin
        fail($sformatf("no axis word of partition %0d or 0 after realignment %0d", p, round));
        continue;
      end
      shift = axis_spacing(p, 0) - spacing[p];
      shift -= 80.0 * $itor(setup[p].period) * $floor(shift / (80.0 * $itor(setup[p].period)) + 0.5);
      $display("[%0t] realignment %0d of partition %0d moved its axis words by %0.1f ns", $time, round / 2, p,
               shift);
      if (shift > 2.5 * period_ns || shift < -2.5 * period_ns) begin
        moved[p]++;
        fail($sformatf("realignment %0d put partition %0d %0.1f ns from the nearest frame start", round / 2, p,
                       shift));
      end
    end
    $display("[%0t] %0d of %0d realignments of partition 1 and %0d of %0d of partition 3 off the nearest frame start",
             $time, moved[1], REALIGNMENTS, moved[3], REALIGNMENTS);
    spi_check(REG_STATUS, status_base | 32'h0000_000A, 1'b0);
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Realignment after a FIFO overflow. Every port runs on the shared ADC clock of the missing
  // marker test, its frames within half a frame of the others. The core clock stops for 7 to
  // 9 cycles, which overflows every FIFO, so every partition waits for its next marker and
  // realigns by the relations it held. Each stop starts 16 to 44 ns before partition 1 steps
  // into frame 0, where the counts that have stopped at the drained samples still stand near
  // a frame edge. Every partition must return to its former offset.

  localparam int STOPS = 20;

  // Frame of port 1's source in which partition 1 counts frame 0. A restart can move the
  // counts against the sources, so it is found from where axis 4 leaves on the output bus
  // against where it left when the two agreed.
  function automatic int count_zero_frame(realtime agreed_arrival);
    real carrier;
    real shift;
    carrier = 128.0 * adc_period_ns;
    shift = axis_arrival[4] - agreed_arrival;
    shift -= carrier * $floor(shift / carrier);
    return $rtoi($floor(shift / (8.0 * adc_period_ns) + 0.5)) % 16;
  endfunction

  task automatic run_realign_overflow();
    real     spacing [4];
    real     offsets [4];
    real     shift;
    realtime agreed_arrival;
    realtime since;
    int      moved;
    string   shifts;
    watchdog_ns = $realtime + 1.5e6;
    default_setup(16);
    status_clear(32'h0000_07FF);

    // Run the shared ADC clock 200 ppm slow, the frames within half a frame of each other
    set_adc_period(10.002);
    u_adc0.place_edges(u_adc0.last_rise_ns, 0.001);
    u_adc1.launch_ns = u_adc0.launch_ns;
    u_adc2.launch_ns = u_adc0.launch_ns;
    u_adc3.launch_ns = u_adc0.launch_ns;
    offsets = '{0.0, -13.0, 13.0, 20.0};
    for (int p = 1; p < 4; p++) begin
      place_frames(p, offsets[p]);
    end
    $display("[%0t] ports 1 to 3 at %0.1f, %0.1f and %0.1f ns from port 0", $time, offsets[1], offsets[2],
             offsets[3]);
    start_all(16, MODE_EXACT);
    stream(4000.0, "all four ports");

    // Time the axis words alone from here, as the bench does not follow overflows
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = MODE_IGNORE;
      feed_active[p] = 0;
      clear_partition_expectations(p);
    end
    stream(2000.0, "axis words timed alone");
    for (int p = 0; p < 4; p++) begin
      spacing[p] = axis_spacing(p, 0);
    end
    agreed_arrival = axis_arrival[4];

    moved = 0;
    for (int stop = 0; stop < STOPS; stop++) begin
      real    ahead;
      int     cycles;
      int     zero_frame;
      longint frame;
      int     slot;
      ahead = 16.0 + $itor($urandom_range(280)) / 10.0;
      cycles = 7 + $urandom_range(2);

      // Stop the core clock for whole cycles, so that its edges keep their phase
      zero_frame = count_zero_frame(agreed_arrival);
      do begin
        @(posedge core_clk);
        frame = source_frame(1, slot);
      end while ((frame + 32 - zero_frame) % 16 != 14 || slot != 1);
      #(u_adc1.next_frame_edge() + 8.0 * adc_period_ns - ahead - $realtime);
      @(posedge core_clk);
      since = $realtime;
      core_skip_cycles = cycles;
      #(1000.0);
      spi_check(REG_STATUS, status_base | 32'h0000_00F0, 1'b0);
      status_clear(32'h0000_00F0);

      // Compare each partition's axis words with where they left before the stop. A move of one
      // frame can show as little as a third of a frame where two partitions' words queue.
      shifts = "";
      for (int p = 1; p < 4; p++) begin
        if (axis_arrival[4 * p] < since + 1000.0 || axis_arrival[0] < since + 1000.0) begin
          fail($sformatf("no axis word of partition %0d or 0 after core clock stop %0d", p, stop));
          continue;
        end
        shift = axis_spacing(p, 0) - spacing[p];
        shift -= 1280.0 * $floor(shift / 1280.0 + 0.5);
        shifts = {shifts, $sformatf(" %0.1f", shift)};
        if (shift > 2.5 * period_ns || shift < -2.5 * period_ns) begin
          moved++;
          fail($sformatf("core clock stop %0d of %0d cycles at %0.1f ns moved partition %0d by %0.1f ns against partition 0",
                         stop, cycles, since, p, shift));
          spacing[p] = axis_spacing(p, 0);
        end
      end
      $display("[%0t] core clock stop %0d of %0d cycles, %0.1f ns before partition 1 steps into frame 0, partitions 1 to 3 moved by (ns):%s",
               $time, stop, cycles, ahead, shifts);
    end
    $display("[%0t] %0d partitions moved in %0d core clock stops", $time, moved, STOPS);
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Ports enabled and disabled one at a time, every port on the shared ADC clock with port 3's
  // clock 5 ns late, and the frames of ports 0 to 3 at 0, 30, 60 and 15 ns. A partition that
  // is enabled again must return to the frame start that it had against every partition that
  // stayed up. The fixed order first moved partition 0 by a frame at each pass, while every
  // partition took the lowest-numbered eligible one as its reference. A seeded random order
  // follows, in which every two running partitions must also stay within the bound of
  // one and a half frames and three core cycles.

  localparam int ORDER_PASSES = 6;
  localparam int RANDOM_WRITES = 20;

  real order_baseline [4];
  bit  order_based [4];
  real pair_offset [4][4];
  bit  pair_measured [4][4];
  bit  order_timed = 0;
  int  order_moves = 0;
  int  order_returns = 0;

  // Offset of partition p's frame starts from partition q's, from the output bus: the arrival
  // of their first axis words less the frames between their window ends, within half a period
  function automatic real frame_offset(int p, int q);
    real carrier;
    real offset;
    carrier = 80.0 * $itor(setup[p].period);
    offset = axis_arrival[4 * p] - axis_arrival[4 * q]
             - 80.0 * $itor(model[p].window_end_taken() - model[q].window_end_taken());
    return offset - carrier * $floor(offset / carrier + 0.5);
  endfunction

  // Enable or disable port p with one CONTROL write. A port enabled again after it ran leaves
  // sums in its partition that the bench did not see.
  task automatic toggle_port(int p, bit on, bit ran);
    if (!on) begin
      close_port(p);
    end else if (order_timed) begin
      set_markers(p, 0);
      control_value[p] = 1'b1;
      control_write(control_value);
      core_cycles(2);
      #(300.0);
      set_markers(p, 1);
    end else begin
      open_port(p, MODE_EXACT);
      sums_unknown[p] = ran;
    end
  endtask

  // Wait up to 10 us, or the given time, for a word of every running partition from after the
  // write
  task automatic await_words(realtime written, string label, real limit_ns = 10000.0);
    bit arrived;
    do begin
      #(100.0);
      arrived = 1;
      for (int p = 0; p < 4; p++) begin
        if (control_value[p] && axis_arrival[4 * p] <= written) begin
          arrived = 0;
        end
      end
    end while (!arrived && $realtime < written + limit_ns);
    for (int p = 0; p < 4; p++) begin
      if (control_value[p] && axis_arrival[4 * p] <= written) begin
        fail($sformatf("%s: no axis word of partition %0d within %0.1f us", label, p, limit_ns / 1000.0));
      end
    end
  endtask

  // Wait up to 10 us, or the given time, for a valid word on every axis of the running
  // partitions
  task automatic await_valid(realtime written, string label, real limit_ns = 10000.0);
    bit valid;
    do begin
      valid = 1;
      for (int a = 0; a < 16; a++) begin
        if (control_value[a / 4] && valid_arrival[a] <= written) begin
          valid = 0;
        end
      end
      if (!valid) begin
        #(200.0);
      end
    end while (!valid && $realtime < written + limit_ns);
    for (int a = 0; a < 16; a++) begin
      if (control_value[a / 4] && valid_arrival[a] <= written) begin
        fail($sformatf("%s: no valid word of axis %0d within %0.1f us", label, a, limit_ns / 1000.0));
      end
    end
  endtask

  // Leave the model after a move, since the counts no longer follow it, and time them from the
  // output bus alone
  task automatic leave_model();
    if (order_timed) begin
      return;
    end
    order_timed = 1;
    relations_followed = 0;
    $display("[%0t] the counts left the model, so they are timed from the output bus alone from here", $time);
    for (int p = 0; p < 4; p++) begin
      check_mode[p] = MODE_IGNORE;
      feed_active[p] = 0;
      clear_partition_expectations(p);
    end
  endtask

  // Offsets of the running partitions from partition 3, each against the one it had when it
  // first ran beside partition 3
  task automatic check_on_port3(string label);
    string line;
    real   offset;
    bit    moved;
    line = "";
    moved = 0;
    for (int p = 0; p < 3; p++) begin
      if (!control_value[p] || !control_value[3]) begin
        continue;
      end
      offset = frame_offset(p, 3);
      line = {line, $sformatf(" %0d %0.1f", p, offset)};
      if (!order_based[p]) begin
        order_baseline[p] = offset;
        order_based[p] = 1;
      end else if (offset - order_baseline[p] > 2.5 * period_ns || order_baseline[p] - offset > 2.5 * period_ns) begin
        order_moves++;
        moved = 1;
        fail($sformatf("%s moved partition %0d by %0.1f ns against partition 3, from %0.1f to %0.1f ns",
                       label, p, offset - order_baseline[p], order_baseline[p], offset));
      end
    end
    $display("[%0t] %s, offsets from partition 3 (ns):%s", $time, label, line);
    if (moved) begin
      leave_model();
    end
  endtask

  // Every two running partitions within one and a half frames and three core cycles, and the
  // partition just enabled at its former offset from each running one that it was related to
  task automatic check_pairs(string label, int enabled, bit [3:0] related);
    string line;
    real   offset;
    real   shift;
    bit    moved;
    line = "";
    moved = 0;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (!control_value[p] || !control_value[q]) begin
          continue;
        end
        offset = frame_offset(p, q);
        line = {line, $sformatf(" %0d-%0d %0.1f", p, q, offset)};
        if (offset > 120.0 + 3.0 * period_ns || offset < -120.0 - 3.0 * period_ns) begin
          fail($sformatf("%s: partitions %0d and %0d lie %0.1f ns apart, beyond one and a half frames and three core cycles",
                         label, p, q, offset));
        end
        if (pair_measured[p][q] && (p == enabled && related[q] || q == enabled && related[p])) begin
          order_returns++;
          shift = offset - pair_offset[p][q];
          if (shift > 2.5 * period_ns || shift < -2.5 * period_ns) begin
            order_moves++;
            moved = 1;
            fail($sformatf("%s: partition %0d returned %0.1f ns from its former offset to partition %0d, %0.1f ns",
                           label, enabled, (p == enabled) ? shift : -shift, (p == enabled) ? q : p,
                           (p == enabled) ? pair_offset[p][q] : -pair_offset[p][q]));
          end
        end
      end
    end
    $display("[%0t] %s, offsets of the running pairs (ns):%s", $time, label, line);
    if (moved) begin
      leave_model();
    end
  endtask

  task automatic note_pair_offsets();
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (control_value[p] && control_value[q]) begin
          pair_offset[p][q] = frame_offset(p, q);
          pair_measured[p][q] = 1;
        end
      end
    end
  endtask

  // One write of CONTROL bits 3:0 that changes a single port, and the checks after it
  task automatic order_write(logic [3:0] ports, string label, bit fixed, inout bit [3:0] ran);
    int       p;
    bit       on;
    bit [3:0] related;
    realtime  written;
    p = -1;
    for (int q = 0; q < 4; q++) begin
      if (ports[q] != control_value[q]) begin
        p = q;
      end
    end
    if (p < 0 || $countones(ports ^ control_value[3:0]) != 1) begin
      fail($sformatf("%s: 0x%h changes no single port", label, ports));
      return;
    end
    on = ports[p];
    label = $sformatf("%s (0x%h, port %0d %s)", label, ports, p, on ? "on" : "off");
    related = related_to(p);
    toggle_port(p, on, ran[p]);
    ran[p] |= on;
    written = $realtime;
    await_words(written, label);
    if (fixed) begin
      check_on_port3(label);
    end else begin
      check_pairs(label, on ? p : -1, related);
    end
    if (!order_timed) begin
      await_valid(written, label);
    end
    note_pair_offsets();
  endtask

  task automatic test_enable_order(bit with_tables);
    logic [3:0] first_writes [7];
    logic [3:0] pass_writes [6];
    logic [3:0] writes [$];
    logic [3:0] ports;
    bit   [3:0] ran;
    int         fixed_writes;
    int         step;
    string      label;
    watchdog_ns = $realtime + (with_tables ? 1.6e6 : 1.2e6);
    default_setup(16);
    for (int p = 0; p < 4; p++) begin
      setup[p].default_end = 1;
      order_based[p] = 0;
      for (int q = 0; q < 4; q++) begin
        pair_measured[p][q] = 0;
      end
    end
    order_timed = 0;
    order_moves = 0;
    order_returns = 0;

    // Place the ports, and reset the chip to clear every relation
    set_adc_period(10.0);
    #(20.0);
    place_port(1, 30.0);
    place_port(2, 60.0);
    place_port(3, 15.0);
    $display("[%0t] frames of ports 1 to 3 at%s ns from port 0, port 3's clock 5 ns late", $time,
             frame_positions());
    if (with_tables) begin
      bring_up(16, 0, 2, 0, 1'b1);
    end else begin
      chip_reset(320.0);
    end
    for (int p = 0; p < 4; p++) begin
      configure_partition(p);
    end
    control_value[12] = 1'b1;
    control_write(control_value);

    // Fixed order, then a random one of single ports with at least one of them up
    first_writes = '{4'h1, 4'h3, 4'hB, 4'hA, 4'hE, 4'hC, 4'hD};
    pass_writes = '{4'h9, 4'hB, 4'hA, 4'hE, 4'hC, 4'hD};
    foreach (first_writes[i]) begin
      writes.push_back(first_writes[i]);
    end
    for (int pass = 0; pass < ORDER_PASSES; pass++) begin
      foreach (pass_writes[i]) begin
        writes.push_back(pass_writes[i]);
      end
    end
    fixed_writes = writes.size();
    ports = writes[$];
    for (int n = 0; n < RANDOM_WRITES; n++) begin
      int p;
      do begin
        p = $urandom_range(3);
      end while (ports == 4'(1 << p));
      ports[p] = !ports[p];
      writes.push_back(ports);
    end

    ran = '0;
    foreach (writes[n]) begin
      if (n < fixed_writes) begin
        step = (n < 3) ? 1 : (n < 7) ? 2 : 3;
        label = $sformatf("step %0d write %0d", step, n + 1);
      end else begin
        label = $sformatf("random write %0d", n + 1 - fixed_writes);
      end
      order_write(writes[n], label, n < fixed_writes, ran);
      if (n + 1 == fixed_writes) begin
        $display("[%0t] fixed order of %0d writes: %0d moves against partition 3", $time, fixed_writes,
                 order_moves);
        report_progress("fixed order");
      end
    end
    $display("[%0t] random order of %0d writes: %0d returns to a former offset compared, %0d moves", $time,
             RANDOM_WRITES, order_returns, order_moves);
    report_progress("random order");
    if (order_returns == 0) begin
      fail("no partition was enabled again beside a related running one");
    end
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // A near pair's relation kept while one of the pair is down. With M = 64 and the frames of
  // ports 0 to 3 at 0, 30, 60 and 10 ns, partition 3 aligns on partition 2 a frame behind
  // partition 0, 1 or 2 cycles after it, so the pair is near. Partition 0 stays down while
  // partition 1 forgets its relations and aligns on partition 3. Enabled again, partition 0
  // must keep the near flag through its first start, take partition 3 by the near relation
  // and return to its former offset from it. The pair also holds the far relation, an offset
  // of -2 taken at partition 3's starts, which gives the same frame start, so a flag that
  // reads far there goes unseen.

  // Write CONTROL bits 3:0 once, whichever ports it changes, and start the value checks of the
  // ports that it enables. A port enabled again after it ran leaves sums in its partition that
  // the bench did not see.
  task automatic write_ports(logic [3:0] ports, bit [3:0] ran);
    logic [3:0] opened;
    logic [3:0] closed;
    opened = ports & ~control_value[3:0];
    closed = ~ports & control_value[3:0];
    for (int p = 0; p < 4; p++) begin
      if (closed[p]) begin
        check_mode[p] = MODE_IGNORE;
        feed_active[p] = 0;
        clear_partition_expectations(p);
      end
      if (opened[p]) begin
        set_markers(p, 0);
        feed_active[p] = 0;
        sums_unknown[p] = ran[p];
      end
    end
    control_value[3:0] = ports;
    control_write(control_value);
    for (int p = 0; p < 4; p++) begin
      if (closed[p]) begin
        set_markers(p, 0);
      end
    end
    if (opened == 4'h0) begin
      return;
    end
    core_cycles(2);
    #(300.0);
    for (int p = 0; p < 4; p++) begin
      if (opened[p]) begin
        set_logging(p, 1);
        expect_slot[p] = 0;
        waiting_marker[p] = 1;
        gap_pending[p] = 1;
        check_mode[p] = MODE_EXACT;
        feed_active[p] = 1;
        align_signal(p);
        set_markers(p, 1);
      end
    end
  endtask

  task automatic test_near_return(bit with_tables);
    logic [3:0] writes [7];
    bit   [3:0] ran;
    real        carrier;
    real        paired;
    real        offset;
    realtime    written;
    string      label;
    string      line;
    watchdog_ns = $realtime + (with_tables ? 1.0e6 : 0.4e6);
    default_setup(64);
    for (int q = 0; q < 4; q++) begin
      setup[q].default_end = 1;
    end
    carrier = 80.0 * 64.0;
    paired = 0.0;

    // Place the ports on the shared clock, and reset the chip to clear every relation
    set_adc_period(10.0);
    #(20.0);
    place_port(1, 30.0);
    place_port(2, 60.0);
    place_port(3, 10.0);
    $display("[%0t] frames of ports 1 to 3 at%s ns from port 0", $time, frame_positions());
    if (with_tables) begin
      bring_up(64, 0, 2, 0, 1'b1);
    end else begin
      chip_reset(320.0);
    end
    for (int q = 0; q < 4; q++) begin
      configure_partition(q);
    end
    control_value[12] = 1'b1;
    control_write(control_value);

    // Write the port enables one at a time
    writes = '{4'h2, 4'h6, 4'h7, 4'hD, 4'h9, 4'hA, 4'hB};
    ran = '0;
    foreach (writes[n]) begin
      label = $sformatf("write %0d (0x%h)", n + 1, writes[n]);
      write_ports(writes[n], ran);
      ran |= writes[n];
      written = $realtime;

      // Measure at the first words, ahead of any value that a move would change
      await_words(written, label, 3.0 * carrier);
      line = "";
      for (int q = 0; q < 3; q++) begin
        if (control_value[q] && control_value[3]) begin
          line = {line, $sformatf(" %0d %0.1f", q, frame_offset(q, 3))};
        end
      end
      $display("[%0t] %s, offsets from partition 3 (ns):%s", $time, label, line);
      if (writes[n] == 4'hD) begin
        paired = frame_offset(0, 3);
      end
      if (writes[n] == 4'hB) begin
        offset = frame_offset(0, 3);
        if (offset - paired > 2.5 * period_ns || paired - offset > 2.5 * period_ns) begin
          fail($sformatf("%s moved partition 0 by %0.1f ns against partition 3, from %0.1f to %0.1f ns",
                         label, offset - paired, paired, offset));
        end
      end

      // Let every running plane give valid words again, two carrier periods at least
      await_valid(written, label, 4.0 * carrier);
      if ($realtime < written + 2.0 * carrier) begin
        #(written + 2.0 * carrier - $realtime);
      end
      if (writes[n] == 4'hD && !(pair_near(0, 3) && relation[0][3].count_known && relation[0][3].difference == -1)) begin
        fail($sformatf("%s: partitions 0 and 3 are not a near pair one frame apart (near %0d, known %0d, difference %0d)",
                       label, pair_near(0, 3), relation[0][3].count_known, relation[0][3].difference));
      end
      report_progress(label);
    end
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Returns of one partition of a near pair. With M = 64 and the frames of ports 1 to 3 at 32,
  // 64 and 16 ns from port 0, partition 3 aligns on partition 2 a frame behind partition 0, and
  // their starts lie 2 and 3 cycles apart in turn. Ports 1 and 2 are then disabled, so the pair
  // runs alone, with the near relation and the far one (-2). The near flag of such a pair is
  // never cleared, so whichever partition of the pair is disabled after either spacing keeps
  // the relation while it is down and must return to its former offset, whether it takes frame
  // 0 or 1 at its first start or waits for it. The far relation of the pair gives the same
  // frame starts, so a flag that reads far goes unseen here.
  //
  // A port is disabled so that the register takes the write on the last core edge before its
  // next frame edge, the latest point at which it still drops that sample. A bench that counted
  // one more frame start than the port sends would judge the flag from a start that never came.

  // Frame edge of port q that follows the frame edge clock_edge of port p within a frame
  function automatic realtime edge_after(int p, int q, realtime clock_edge);
    real lag;
    lag = frame_edge(q) - frame_edge(p);
    return clock_edge + lag - 80.0 * $floor(lag / 80.0);
  endfunction

  // Core cycles between the arrivals of the frame starts of port p at clock_edge and of port q
  // after it
  function automatic int start_spacing(int p, int q, realtime clock_edge);
    return $rtoi((core_edge_after(edge_after(p, q, clock_edge) + fifo_write_ns)
                  - core_edge_after(clock_edge + fifo_write_ns)) / period_ns + 0.5);
  endfunction

  // Frame that partition q's count starts on its frame edge at clock_edge
  function automatic int frame_at(int q, realtime clock_edge);
    longint frames;
    frames = longint'($floor((clock_edge - frame_start_at[q]) / 80.0 + 0.5));
    return int'((longint'(frame_start_number[q]) + frames) % longint'(model[q].period));
  endfunction

  // Frame edge of port 0 that pairs with the frame edge of port p at clock_edge, the one that
  // leads partition 3's start by 2 or 3 cycles
  function automatic realtime pair_edge(int p, realtime clock_edge);
    return (p == 0) ? clock_edge : edge_after(3, 0, clock_edge) - 80.0;
  endfunction

  // Place ports 1 to 3 at the given offsets from port 0, then enable ports 1, 2 and 0 in turn,
  // swap port 1 for port 3 and leave partitions 0 and 3 running alone. After each write the
  // bench waits for valid words and then rests until 2 carrier periods after the write, or
  // after the words where rest_after_valid is set.
  task automatic enable_in_turn(bit with_tables, real offset1, real offset2, real offset3, bit rest_after_valid);
    logic [3:0] writes [5];
    bit   [3:0] ran;
    real        carrier;
    realtime    written;
    realtime    rested;
    string      label;
    default_setup(64);
    for (int q = 0; q < 4; q++) begin
      setup[q].default_end = 1;
    end
    carrier = 80.0 * 64.0;

    // Place the ports and reset the chip
    set_adc_period(10.0);
    #(20.0);
    place_port(1, offset1);
    place_port(2, offset2);
    place_port(3, offset3);
    $display("[%0t] frames of ports 1 to 3 at%s ns from port 0", $time, frame_positions());
    if (with_tables) begin
      bring_up(64, 0, 2, 0, 1'b1);
    end else begin
      chip_reset(320.0);
    end
    for (int q = 0; q < 4; q++) begin
      configure_partition(q);
    end
    control_value[12] = 1'b1;
    control_write(control_value);

    // Write the port enables one at a time
    writes = '{4'h2, 4'h6, 4'h7, 4'hD, 4'h9};
    ran = '0;
    foreach (writes[n]) begin
      label = $sformatf("write %0d (0x%h)", n + 1, writes[n]);
      write_ports(writes[n], ran);
      ran |= writes[n];
      written = $realtime;
      await_words(written, label, 3.0 * carrier);
      await_valid(written, label, 4.0 * carrier);
      rested = (rest_after_valid ? $realtime : written) + 2.0 * carrier;
      if ($realtime < rested) begin
        #(rested - $realtime);
      end
      report_progress(label);
    end
  endtask

  // Form the near pair 0 and 3 a frame apart, then leave it running alone
  task automatic form_near_pair(bit with_tables);
    enable_in_turn(with_tables, 32.0, 64.0, 16.0, 1'b0);

    // Check the pair
    $display("[%0t] partition 0 at %0.1f ns from partition 3, starts %0d and %0d cycles apart, far known %0d, offset %0d",
             $time, frame_offset(0, 3), start_spacing(0, 3, frame_edge(0)), start_spacing(0, 3, frame_edge(0) + 80.0),
             relation[0][3].offset_known, relation[0][3].offset);
    if (!(relation[0][3].count_known && relation[0][3].difference == -1
          && (!relation[0][3].offset_known || relation[0][3].offset == -2))) begin
      fail($sformatf("partitions 0 and 3 do not hold the near relation one frame apart (known %0d, difference %0d, far known %0d, offset %0d)",
                     relation[0][3].count_known, relation[0][3].difference, relation[0][3].offset_known,
                     relation[0][3].offset));
    end
  endtask

  // Disable port p after a frame start whose pair lies last_spacing cycles apart, and enable it
  // again so that its first start lies first_spacing cycles from the pair's other start, where
  // the other partition starts return_frame or the frame after it. Only the starts of one
  // parity have a given spacing, so either frame is taken. Partition 0 takes frame 0 or 1 at
  // once where partition 3 starts frame 63 or 0, and partition 3 where partition 0 starts
  // frame 1 or 2. At other frames it waits for them.
  task automatic return_near(int p, int last_spacing, int return_frame, int first_spacing, string label);
    int         other;
    real        carrier;
    real        paired;
    real        offset;
    realtime    written;
    realtime    last_start;
    realtime    register_edge;
    realtime    issue;
    realtime    first_start;
    int         spacing;
    int         frame;
    int         next_frame;
    bit         kept;
    other = 3 - p;
    carrier = 80.0 * 64.0;
    paired = frame_offset(0, 3);

    // Pick a frame start of port p at least 3 us ahead with the given spacing
    last_start = frame_edge(p) + 80.0 * $ceil(3000.0 / 80.0);
    if (start_spacing(0, 3, pair_edge(p, last_start)) != last_spacing) begin
      last_start += 80.0;
    end
    spacing = start_spacing(0, 3, pair_edge(p, last_start));
    if (spacing != last_spacing) begin
      fail($sformatf("%s: no frame start of port %0d found %0d cycles from partition %0d's", label, p,
                     last_spacing, other));
    end

    // Disable the port. control_write_at issues half an SPI period before its target.
    register_edge = core_edge_after(last_start + 80.0 - period_ns);
    if (register_edge >= last_start + 80.0) begin
      register_edge -= period_ns;
    end
    check_mode[p] = MODE_IGNORE;
    feed_active[p] = 0;
    clear_partition_expectations(p);
    control_value[p] = 1'b0;
    control_write_at(register_edge - 4.0 * period_ns - 1.0 + u_spi.period_ns / 2.0, control_value);
    set_markers(p, 0);
    issue = control_history[$].at;
    $display("[%0t] %s: port %0d disabled, issued %0.1f ns before the frame start at %0.1f ns, last pair %0d cycles apart",
             $time, label, p, last_start + 80.0 - issue, last_start + 80.0, spacing);
    if (issue >= register_edge - 4.0 * period_ns || issue < register_edge - 5.0 * period_ns) begin
      fail($sformatf("%s: disable of port %0d issued at %0.1f ns, off its cycle", label, p, issue));
    end

    // Read the flag that the bench keeps for the pair
    #(2000.0);
    kept = pair_near(0, 3);
    $display("[%0t] %s: near flag of partitions 0 and 3 kept as %s, pair %srelated", $time, label,
             kept ? "near" : "far", relation_kind(0, 3) == RELATION_OWN ? "un" : "");
    if (!kept) begin
      fail($sformatf("%s: near flag of partitions 0 and 3 kept as far while their markers stayed in place", label));
    end

    // Enable the port again
    sums_unknown[p] = 1;
    control_value[p] = 1'b1;
    control_write(control_value);
    core_cycles(2);
    #(300.0);

    // Find its first start
    next_frame = (return_frame + 1) % 64;
    first_start = frame_edge(p) + 80.0;
    for (int n = 0; n < 2 * 64; n++) begin
      frame = (p == 0) ? frame_at(3, edge_after(0, 3, first_start)) : frame_at(0, pair_edge(3, first_start));
      if (start_spacing(0, 3, pair_edge(p, first_start)) == first_spacing
          && (frame == return_frame || frame == next_frame)) begin
        break;
      end
      first_start += 80.0;
    end
    if (!(frame == return_frame || frame == next_frame)) begin
      fail($sformatf("%s: no frame start of port %0d found %0d cycles from partition %0d's at its frame %0d or %0d",
                     label, p, first_spacing, other, return_frame, next_frame));
    end

    // Start the port there
    #(first_start - 40.0 - $realtime);
    set_logging(p, 1);
    expect_slot[p] = 0;
    waiting_marker[p] = 1;
    gap_pending[p] = 1;
    check_mode[p] = MODE_EXACT;
    feed_active[p] = 1;
    align_signal(p);
    set_markers(p, 1);
    $display("[%0t] %s: first frame start of port %0d at %0.1f ns, %0d cycles from partition %0d's in its frame %0d",
             $time, label, p, first_start, first_spacing, other, frame);
    written = $realtime;

    // Check the offset at the first words, then the values
    await_words(written, label, 3.0 * carrier);
    offset = frame_offset(0, 3);
    $display("[%0t] %s: partition 0 at %0.1f ns from partition 3, %0.1f ns before", $time, label, offset, paired);
    if (offset - paired > 2.5 * period_ns || paired - offset > 2.5 * period_ns) begin
      fail($sformatf("%s moved partition %0d by %0.1f ns against partition %0d", label, p,
                     (p == 0) ? offset - paired : paired - offset, other));
    end
    await_valid(written, label, 4.0 * carrier);
    report_progress(label);
  endtask

  // One return on a pair of its own
  task automatic test_near_case(bit with_tables, int p, int last_spacing, int return_frame, int first_spacing);
    watchdog_ns = $realtime + (with_tables ? 1.2e6 : 0.5e6);
    fork form_near_pair(with_tables); join
    fork return_near(p, last_spacing, return_frame, first_spacing, "write 6 (0x9)"); join
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Return of one partition of a far pair. With M = 64 and the clocks of ports 1 to 3 3.28, 6.56
  // and 9.84 ns after port 0's, the frames of the ports step 33.28 ns from port to port, and
  // partition 3 aligns on partition 2 one frame and 19.84 ns (3.1 cycles) behind partition 0.
  // Their starts lie 3 and 4 cycles apart, so the pair is never near, and at partition 0's
  // start of frame 0 partition 3 is in frame 62. The far relation is then taken only at
  // partition 3's starts, from partition 0's frame 1, as an offset of -2. Port 0 is disabled
  // and enabled again, and partition 0 must return to its former offset. Without the relation
  // it forgets and takes the nearest frame start, a frame off.

  // Form the far pair 0 and 3, then leave it running alone
  task automatic form_far_pair(bit with_tables);
    enable_in_turn(with_tables, 33.28, 66.56, 99.84, 1'b1);

    // Check the pair
    $display("[%0t] partition 0 at %0.1f ns from partition 3, starts %0d and %0d cycles apart, near flag %0d, far known %0d, offset %0d",
             $time, frame_offset(0, 3), start_spacing(0, 3, frame_edge(0)), start_spacing(0, 3, frame_edge(0) + 80.0),
             pair_near(0, 3), relation[0][3].offset_known, relation[0][3].offset);
    if (pair_near(0, 3) || !relation[0][3].offset_known || relation[0][3].offset != -2) begin
      fail($sformatf("partitions 0 and 3 are not a far pair at an offset of -2 (near %0d, far known %0d, offset %0d)",
                     pair_near(0, 3), relation[0][3].offset_known, relation[0][3].offset));
    end
  endtask

  // Disable port 0 at a random point of a carrier period and enable it again 1 to 2 periods later
  task automatic return_far(string label);
    real     carrier;
    real     paired;
    real     offset;
    real     rest;
    realtime written;
    carrier = 80.0 * 64.0;
    paired = frame_offset(0, 3);

    // Disable the port
    #($itor($urandom_range(51199)) / 10.0);
    write_ports(4'h8, 4'hF);
    rest = carrier * (1.0 + $itor($urandom_range(1000)) / 1000.0);
    $display("[%0t] %s: port 0 disabled, partition 0 at %0.1f ns from partition 3, enabled again in %0.1f ns",
             $time, label, paired, rest);
    #(rest);
    $display("[%0t] %s: partition 0 %s", $time, label,
             relation_kind(0, 3) == RELATION_FAR ? "kept its far relation to partition 3" : "holds no far relation to partition 3");

    // Enable it again and compare the offset at the first words
    write_ports(4'h9, 4'hF);
    written = $realtime;
    await_words(written, label, 3.0 * carrier);
    offset = frame_offset(0, 3);
    $display("[%0t] %s: partition 0 at %0.1f ns from partition 3, %0.1f ns before", $time, label, offset, paired);
    if (offset - paired > 2.5 * period_ns || paired - offset > 2.5 * period_ns) begin
      fail($sformatf("%s moved partition 0 by %0.1f ns against partition 3, from %0.1f to %0.1f ns", label,
                     offset - paired, paired, offset));
    end
    await_valid(written, label, 4.0 * carrier);
    report_progress(label);
  endtask

  task automatic test_far_return(bit with_tables);
    watchdog_ns = $realtime + (with_tables ? 1.2e6 : 0.5e6);
    fork form_far_pair(with_tables); join
    fork return_far("far_return return"); join
    stop_all();
    check_axis_count();
  endtask

  // ---------------------------------------------------------------------
  // Reference run with both tie scenarios

  // Move the frames of port p later by whole ADC periods, with its markers and log off
  task automatic shift_frames(int p, int periods);
    set_markers(p, 0);
    set_logging(p, 0);
    case (p)
      0: begin @(negedge u_adc0.adc_clk); u_adc0.slot = (u_adc0.slot + 8 - periods % 8) % 8; end
      1: begin @(negedge u_adc1.adc_clk); u_adc1.slot = (u_adc1.slot + 8 - periods % 8) % 8; end
      2: begin @(negedge u_adc2.adc_clk); u_adc2.slot = (u_adc2.slot + 8 - periods % 8) % 8; end
      default: begin @(negedge u_adc3.adc_clk); u_adc3.slot = (u_adc3.slot + 8 - periods % 8) % 8; end
    endcase
    $display("[%0t] frames of port %0d moved %0d ADC periods later", $time, p, periods);
  endtask

  int scenario_errors = 0;

  task automatic begin_scenario(string name);
    scenario = name;
    scenario_errors = total_errors();
    $display("[%0t] scenario %s starts", $time, name);
  endtask

  task automatic end_scenario();
    if (total_errors() == scenario_errors) begin
      $display("[%0t] scenario %s passed", $time, scenario);
    end else begin
      $display("[%0t] scenario %s failed with %0d errors", $time, scenario, total_errors() - scenario_errors);
    end
  endtask

  // Each scenario runs in a fork of its own, as the tests do
  task automatic test_reference_run();
    begin_scenario("reference");
    fork test_reference(); join
    end_scenario();

    // Return port 3 to 30 ns after port 0
    shift_frames(3, 5);
    begin_scenario("tie");
    fork test_tie(); join
    end_scenario();

    // Run port 2 on the clock edges and launch delay of port 0
    shift_frames(2, 6);
    u_adc2.launch_ns = u_adc0.launch_ns;
    begin_scenario("tie_near");
    fork test_tie(); join
    end_scenario();

    begin_scenario("choice");
    fork test_choice(); join
    end_scenario();

    begin_scenario("enable_order");
    fork test_enable_order(1'b0); join
    end_scenario();

    begin_scenario("near_return");
    fork test_near_return(1'b0); join
    end_scenario();

    // Return partitions of one near pair in turn
    watchdog_ns = $realtime + 0.5e6;
    begin_scenario("near_stop");
    fork form_near_pair(1'b0); join
    fork return_near(0, 2, 63, 2, "near_stop return"); join
    end_scenario();

    begin_scenario("near_wait");
    fork return_near(0, 2, 20, 2, "near_wait return"); join
    stop_all();
    check_axis_count();
    end_scenario();

    begin_scenario("far_return");
    fork test_far_return(1'b0); join
    end_scenario();
    scenario = "";
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  real watchdog_ns = 3.0e6;

  // Watchdog on simulated time, set by each test
  initial begin
    #1.0;
    while ($realtime < watchdog_ns) begin
      #(10000.0);
    end
    fail($sformatf("watchdog at %0.1f us", watchdog_ns / 1000.0));
    $display("BENCH FAIL %s", failure_reason());
    $fatal(1, "watchdog");
  end

  initial begin
    #0;
    for (int p = 0; p < 4; p++) begin
      model[p] = new(CANCEL_TAPS, p);
      ideal[p] = new(CANCEL_TAPS, p);
      model[p].follow_reference();
      ideal[p].follow_reference();
      feed_active[p] = 0;
      check_mode[p] = MODE_IGNORE;
      settle_until[p] = 0.0;
    end
    for (int a = 0; a < 16; a++) begin
      valid_seen[a] = 0;
      invalid_seen[a] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      weight_word[i] = '0;
    end
    void'($urandom(seed));
    u_spi.done_deadline_ns = deadline_ns();
    u_spi.response_settle_ns = 3.0 * period_ns;
    start_adc_clocks();
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int port = p;
        feed_port(port);
      join_none
    end
    fork
      check_packets();
    join_none
    $display("[%0t] test %s, core clock %0.3f ns, seed %0d", $time, test_name, period_ns, seed);

    // Run each test in a fork of its own. The simulator copies every task
    // into its caller, and a bench held in one routine took two hours to
    // compile, where separate routines take minutes.
    case (test_name)
      "workload": fork test_workload(); join
      "idle": fork test_idle(); join
      "spi": fork test_spi(); join
      "resets": fork test_resets(); join
      "sweep": fork test_sweep(); join
      "bist": fork test_bist(); join
      "frame": begin
        fork test_frame(); join
        fork run_early_markers(); join
        fork run_realign_missing(); join
        fork run_realign_overflow(); join
      end
      "pwm": fork test_pwm(); join
      "weights": begin
        fork test_weights(); join
        fork run_weight_sets(); join
      end
      "bist_busy": fork test_bist_busy(); join
      "weight_sets": begin
        default_setup(16);
        bring_up(16, -1, 1, 0, 1'b1);
        load_weights(1);
        fork run_weight_sets(); join
      end
      "early_markers", "realign_missing", "realign_overflow": begin
        default_setup(16);
        bring_up(16, -1, 1, 0, 1'b1);
        case (test_name)
          "early_markers": fork run_early_markers(); join
          "realign_missing": fork run_realign_missing(); join
          default: fork run_realign_overflow(); join
        endcase
      end
      "period": fork test_period(); join
      "reference": fork test_reference_run(); join
      "planes": fork test_planes(); join
      "tie": fork test_tie(); join
      "tie_near": fork test_tie(); join
      "enable_order": fork test_enable_order(1'b1); join
      "near_return": fork test_near_return(1'b1); join
      "near_stop": fork test_near_case(1'b1, 0, 2, 63, 2); join
      "near_wait": fork test_near_case(1'b1, 0, 2, 20, 2); join
      "far_return": fork test_far_return(1'b1); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

