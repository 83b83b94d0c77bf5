// Self-checking testbench of thornback_dpd

`timescale 1ns / 1ps

module thornback_dpd_tb;
  import dpd_model_pkg::*;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h03;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5444_5202;

  localparam int LATENCY = 15;
  localparam int RING = 32;
  localparam int ACK_LIMIT = 200;
  localparam int ERROR_LIMIT = 20;

  // Largest envelope is 11520, so these thresholds are never reached
  localparam int UNREACHED_MIN = 11521;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_PERIODIC = 2;

  localparam int REGISTER_ACK_BOUND = 5;
  localparam int COEFFICIENT_ACK_BOUND = 12;
  localparam logic [31:0] FAILED_RDATA = 32'h8000_0000;
  localparam logic [31:0] STATUS_ERROR = 32'h0000_3000;
  localparam real RESET_MIN_NS = 60.0;
  localparam real REG_PERIOD_NS = 20.0;
  localparam int HELD_TAKE_EDGE = 5;

  localparam int DATA_NORMAL = 0;
  localparam int DATA_EXTREME = 1;

  localparam int COEF_NORMAL = 0;
  localparam int COEF_LARGE = 1;

  // Ports

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [1:0] in_valid;
  logic [1:0] in_frame;
  logic [3:0][13:0] in_i;
  logic [3:0][13:0] in_q;
  wire [1:0] out_valid;
  wire [1:0] out_frame;
  wire [3:0][13:0] out_i;
  wire [3:0][13:0] out_q;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  thornback_dpd dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .in_chain0_valid    (in_valid[0]),
    .in_chain0_frame    (in_frame[0]),
    .in_chain0_band0_i  (in_i[0]),
    .in_chain0_band0_q  (in_q[0]),
    .in_chain0_band1_i  (in_i[1]),
    .in_chain0_band1_q  (in_q[1]),
    .in_chain1_valid    (in_valid[1]),
    .in_chain1_frame    (in_frame[1]),
    .in_chain1_band0_i  (in_i[2]),
    .in_chain1_band0_q  (in_q[2]),
    .in_chain1_band1_i  (in_i[3]),
    .in_chain1_band1_q  (in_q[3]),
    .out_chain0_valid   (out_valid[0]),
    .out_chain0_frame   (out_frame[0]),
    .out_chain0_band0_i (out_i[0]),
    .out_chain0_band0_q (out_q[0]),
    .out_chain0_band1_i (out_i[1]),
    .out_chain0_band1_q (out_q[1]),
    .out_chain1_valid   (out_valid[1]),
    .out_chain1_frame   (out_frame[1]),
    .out_chain1_band0_i (out_i[2]),
    .out_chain1_band0_q (out_q[2]),
    .out_chain1_band1_i (out_i[3]),
    .out_chain1_band1_q (out_q[3]),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

`ifdef RTL_CHECKS
  handshake_checks u_handshake_checks ();
`endif

  // Run settings

  string test_name;
  int unsigned seed;
  real period_ns;
  real watchdog_ns;
  int error_count;

  // Random streams, one per process so that each is repeatable
  longint unsigned stim_state;
  longint unsigned test_state;
  longint unsigned port_state;

  function automatic int unsigned stim_rand();
    stim_state ^= stim_state << 13;
    stim_state ^= stim_state >> 7;
    stim_state ^= stim_state << 17;
    return stim_state[47:16];
  endfunction

  function automatic int unsigned test_rand();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 7;
    test_state ^= test_state << 17;
    return test_state[47:16];
  endfunction

  function automatic int unsigned port_rand();
    port_state ^= port_state << 13;
    port_state ^= port_state >> 7;
    port_state ^= port_state << 17;
    return port_state[47:16];
  endfunction

  function automatic int stim_range(input int low, input int high);
    return low + int'(stim_rand() % 32'(high - low + 1));
  endfunction

  function automatic int test_range(input int low, input int high);
    return low + int'(test_rand() % 32'(high - low + 1));
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      $fatal(1, "BENCH FAIL: stopped after %0d errors", error_count);
  endfunction

  // Scoreboard

  typedef struct packed {
    logic valid;
    logic frame;
    logic unloaded;
    logic ambiguous;
    logic hard;
    sample_t [1:0] data;
    sample_t [1:0] alt;
    sample_t hard_value;
  } entry_t;

  int depth;
  int coef_count;
  bit depth_known;

  envelope_t thresholds [2][2][2][15];
  coef_t coef_mirror [4][2][128][8];
  bit coef_known [4][2][128][8];
  bit bank_pointer [2];
  bit armed [2];
  bit loaded [2];
  bit sticky [2];
  bit reset_seen;

  // COEF_ADDR as read: [13:12] partition, [10:8] index, [6:0] region
  logic [13:0] coef_addr;

  sample_t history_x [4][3];
  envelope_t history_a [4][3];
  envelope_t history_b [4][3];

  // Samples whose envelopes equal a programmed threshold
  sample_t witness [2][2][2][15];
  int witness_count [2][2][2];

  entry_t ring [2][RING];
  longint edge_count;
  longint judge_from;
  bit in_reset;
  int since_release;
  bit taking;

  // Latency measurement from the ports
  longint taken_edge [2][64];
  int taken_head [2];
  int taken_tail [2];
  int latency_min;
  int latency_max;
  longint taken_count [2];
  longint output_count [4];
  longint data_checked [4];
  longint zero_checked [2];
  int swap_count [2];
  bit saturation_seen [4];
  int example_checked;

  // Stimulus control, set by the test sequences
  int traffic [2];
  int valid_percent;
  int data_profile;
  int period_phase [2];
  int gap_position [2];
  int run_length [2];
  int hold_state [2];
  int hold_count [2];
  bit frames_random;
  bit frame_request [2];
  realtime frame_time [2];
  longint frame_edge [2];
  bit control_busy [2];
  bit storm [2];
  bit storm_new [2];
  int storm_switches [2];
  int storm_samples [2];
  int storm_old_matches [2];
  int storm_new_matches [2];
  int storm_distinct [2];
  int storm_switch_index [2];
  bit inject_example;

  // Gap placement seen at the inputs
  bit idle_watch;
  longint both_idle_count;
  longint gap_count [2];

  // Samples that reach a chosen region of a loaded chain
  int watch_region [2];
  longint watch_hits [2];
  logic [6:0] predicted_region;

  // Region subset and active threshold slots that a test prepared in each bank
  int region_list [2][2][128];
  int region_count [2][2];
  int active_slot [2][2][2][15];
  int active_count [2][2][2];

  // Register agent
  typedef struct packed {
    logic raw;
    logic write;
    logic [7:0] addr;
    logic [31:0] data;
  } request_t;

  request_t pending [$];
  int unsigned issued;
  int unsigned raised;
  int unsigned completed;
  logic [31:0] completed_rdata;
  bit completed_aborted;
  bit completed_failed;
  bit completed_cut;
  bit completed_unseen;
  longint reg_edge_count;
  longint reg_judge_from;

  // The request on the port, as a core reset finds it
  request_t current_request;
  bit request_open;
  bit request_seen;
  bit request_cut;
  bit request_unseen;
  logic [31:0] cut_expected;
  bit cut_known;
  bit cut_refused;
  bit unknown_reads_ok;
  bit failure_allowed;
  bit short_reset_allowed;

  // Acknowledge time in reg_clk edges, by register and coefficient access
  longint raise_edge;
  bit ack_bounds;
  int ack_edges_max [2];
  int ack_count [2];

  // Reset releases in reg_clk edges, case 0 the core leaving reset and case
  // 1 reg_rst_n rising
  longint reg_rises;
  realtime reg_rise_time;
  longint core_fall_rise;
  longint core_left_rise;
  realtime core_left_phase;
  bit core_out;
  bit core_release_counted;
  longint register_release_rise;
  realtime register_release_phase;
  bit register_release_counted;
  longint raise_rise;
  bit held_late;

  // Requests held across a release, by case
  int held_taken_count [2];
  int held_taken_min [2];
  int held_taken_max [2];
  int held_served_count [2];
  int held_served_min [2];
  int held_served_max [2];
  int held_phase_bins [2];
  real held_phase_min [2];
  real held_phase_max [2];

  // Initial state

  function automatic void clear_ring();
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < RING; k++)
        ring[c][k] = '0;
      taken_head[c] = 0;
      taken_tail[c] = 0;
    end
  endfunction

  function automatic void model_core_reset();
    for (int c = 0; c < 2; c++) begin
      bank_pointer[c] = 0;
      armed[c] = 0;
      loaded[c] = 0;
      sticky[c] = 0;
      for (int bank = 0; bank < 2; bank++)
        for (int band = 0; band < 2; band++) begin
          witness_count[c][bank][band] = 0;
          for (int j = 0; j < 15; j++)
            thresholds[c][bank][band][j] = '0;
        end
    end
    for (int p = 0; p < 4; p++) begin
      for (int bank = 0; bank < 2; bank++)
        for (int r = 0; r < 128; r++)
          for (int k = 0; k < 8; k++)
            coef_known[p][bank][r][k] = 0;
      for (int m = 0; m < 3; m++) begin
        history_x[p][m] = '0;
        history_a[p][m] = '0;
        history_b[p][m] = '0;
      end
    end
    coef_addr = '0;
  endfunction

  function automatic void init_bench();
    error_count = 0;
    depth = 2;
    coef_count = coefficient_count(2);
    depth_known = 0;
    for (int p = 0; p < 4; p++)
      for (int bank = 0; bank < 2; bank++)
        for (int r = 0; r < 128; r++)
          for (int k = 0; k < 8; k++)
            coef_mirror[p][bank][r][k] = '0;
    model_core_reset();
    clear_ring();
    edge_count = 0;
    judge_from = 4;
    in_reset = 1;
    since_release = 0;
    taking = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    example_checked = 0;
    valid_percent = 92;
    data_profile = DATA_NORMAL;
    frames_random = 0;
    inject_example = 0;
    for (int c = 0; c < 2; c++) begin
      taken_count[c] = 0;
      zero_checked[c] = 0;
      swap_count[c] = 0;
      traffic[c] = TRAFFIC_OFF;
      period_phase[c] = 0;
      gap_position[c] = 0;
      run_length[c] = 0;
      hold_state[c] = 0;
      hold_count[c] = 0;
      frame_request[c] = 0;
      frame_time[c] = 0;
      frame_edge[c] = 0;
      control_busy[c] = 0;
      storm[c] = 0;
      storm_new[c] = 0;
      storm_switches[c] = 0;
      storm_samples[c] = 0;
      storm_old_matches[c] = 0;
      storm_new_matches[c] = 0;
      storm_distinct[c] = 0;
      storm_switch_index[c] = -1;
      gap_count[c] = 0;
      watch_region[c] = -1;
      watch_hits[c] = 0;
      for (int k = 0; k < 64; k++)
        taken_edge[c][k] = 0;
      for (int bank = 0; bank < 2; bank++) begin
        region_count[c][bank] = 0;
        for (int k = 0; k < 128; k++)
          region_list[c][bank][k] = 0;
        for (int band = 0; band < 2; band++) begin
          active_count[c][bank][band] = 0;
          for (int k = 0; k < 15; k++)
            active_slot[c][bank][band][k] = 0;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      output_count[p] = 0;
      data_checked[p] = 0;
      saturation_seen[p] = 0;
    end
    idle_watch = 0;
    both_idle_count = 0;
    predicted_region = '0;
    pending.delete();
    issued = 0;
    raised = 0;
    completed = 0;
    completed_rdata = '0;
    completed_aborted = 0;
    completed_failed = 0;
    completed_cut = 0;
    completed_unseen = 0;
    current_request = '0;
    request_open = 0;
    request_seen = 0;
    request_cut = 0;
    request_unseen = 0;
    cut_expected = '0;
    cut_known = 0;
    cut_refused = 0;
    reset_seen = 1;
    unknown_reads_ok = 0;
    failure_allowed = 0;
    short_reset_allowed = 0;
    raise_edge = 0;
    ack_bounds = 0;
    for (int k = 0; k < 2; k++) begin
      ack_edges_max[k] = 0;
      ack_count[k] = 0;
      held_taken_count[k] = 0;
      held_taken_min[k] = 1 << 30;
      held_taken_max[k] = 0;
      held_served_count[k] = 0;
      held_served_min[k] = 1 << 30;
      held_served_max[k] = 0;
      held_phase_bins[k] = 0;
      held_phase_min[k] = REG_PERIOD_NS;
      held_phase_max[k] = 0.0;
    end
    reg_rises = 0;
    reg_rise_time = 0;
    core_fall_rise = 0;
    core_left_rise = 0;
    core_left_phase = 0;
    core_out = 0;
    core_release_counted = 0;
    register_release_rise = 0;
    register_release_phase = 0;
    register_release_counted = 0;
    raise_rise = 0;
    held_late = 0;
    reg_edge_count = 0;
    reg_judge_from = 2;

    clk = 0;
    reg_clk = 0;
    rst_n = 1;
    reg_rst_n = 1;
    in_valid = '0;
    in_frame = '0;
    in_i = '0;
    in_q = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  endfunction

  // Prediction

  function automatic sample_t band_prediction(input int p, input bit bank, input logic [6:0] region);
    coef_t taps [3][3];
    sample_t x [3];
    envelope_t a [3];
    envelope_t b [3];
    int tap;
    int term;
    bit present;

    for (int m = 0; m < 3; m++) begin
      for (int k = 0; k < 3; k++)
        taps[m][k] = '0;
      x[m] = history_x[p][m];
      a[m] = history_a[p][m];
      b[m] = history_b[p][m];
    end
    for (int index = 0; index < coef_count; index++) begin
      coef_slot(depth, index, tap, term, present);
      if (!present)
        continue;
      if (!coef_known[p][bank][region][index])
        fail($sformatf("bench: partition %0d bank %0d region %0d index %0d was never loaded",
                       p, bank, region, index));
      taps[tap][term - 1] = coef_mirror[p][bank][region][index];
    end
    return band_output(depth, x, a, b, taps);
  endfunction

  function automatic void chain_prediction(input int c, input bit bank, input bit with_data,
                                           input envelope_t env0, input envelope_t env1,
                                           output sample_t y0, output sample_t y1);
    envelope_t levels0 [15];
    envelope_t levels1 [7];
    logic [6:0] region_index;

    foreach (levels0[j])
      levels0[j] = thresholds[c][bank][0][j];
    foreach (levels1[j])
      levels1[j] = thresholds[c][bank][1][j];
    region_index = region(env0, env1, levels0, levels1);
    predicted_region = region_index;
    y0 = '0;
    y1 = '0;
    if (with_data) begin
      y0 = band_prediction(2 * c, bank, region_index);
      y1 = band_prediction(2 * c + 1, bank, region_index);
    end
  endfunction

  function automatic void take_swap(input int c);
    bank_pointer[c] = !bank_pointer[c];
    armed[c] = 0;
    loaded[c] = 1;
    swap_count[c]++;
  endfunction

  function automatic void shift_history(input int p, input sample_t x, input envelope_t own,
                                        input envelope_t other);
    for (int m = 2; m > 0; m--) begin
      history_x[p][m] = history_x[p][m - 1];
      history_a[p][m] = history_a[p][m - 1];
      history_b[p][m] = history_b[p][m - 1];
    end
    history_x[p][0] = x;
    history_a[p][0] = own;
    history_b[p][0] = other;
  endfunction

  // Stimulus

  function automatic logic [13:0] extreme_value();
    case (stim_range(0, 3))
      0: return 14'sd8191;
      1: return -14'sd8192;
      2: return -14'sd8191;
      default: return 14'sd8190;
    endcase
  endfunction

  function automatic sample_t witness_variant(input sample_t w);
    sample_t s = w;
    if (stim_rand() % 2 == 1)
      s = '{i: w.q, q: w.i};
    if (stim_rand() % 2 == 1 && s.i != -14'sd8192)
      s.i = -s.i;
    if (stim_rand() % 2 == 1 && s.q != -14'sd8192)
      s.q = -s.q;
    return s;
  endfunction

  function automatic sample_t pick_sample(input int c, input int band);
    sample_t s;
    int choice = stim_range(0, 15);
    int count = witness_count[c][bank_pointer[c]][band];

    s = 28'(stim_rand());
    if (data_profile == DATA_EXTREME) begin
      if (choice <= 6) begin
        s.i = extreme_value();
        s.q = extreme_value();
      end else if (choice <= 9) begin
        s.i = stim_range(-40, 40);
        s.q = stim_range(-40, 40);
      end else if (choice <= 11 && count > 0) begin
        s = witness_variant(witness[c][bank_pointer[c]][band][stim_range(0, count - 1)]);
      end
    end else begin
      if (choice == 0 && count > 0)
        s = witness_variant(witness[c][bank_pointer[c]][band][stim_range(0, count - 1)]);
      else if (choice == 1) begin
        s.i = extreme_value();
        s.q = extreme_value();
      end else if (choice <= 4) begin
        s.i = stim_range(-64, 64);
        s.q = stim_range(-64, 64);
      end else if (choice <= 8) begin
        s.i = stim_range(-4096, 4095);
        s.q = stim_range(-4096, 4095);
      end
    end
    return s;
  endfunction

  function automatic bit pick_valid(input int c);
    bit v;

    case (hold_state[c])
      1: begin
        v = 0;
        hold_state[c] = 2;
        hold_count[c] = 0;
      end
      2: begin
        v = 1;
        hold_count[c]++;
        if (hold_count[c] >= 15)
          hold_state[c] = 3;
      end
      default: begin
        case (traffic[c])
          TRAFFIC_RANDOM: v = stim_range(0, 99) < valid_percent;
          TRAFFIC_PERIODIC: v = period_phase[c] != gap_position[c];
          default: v = 0;
        endcase
        // At most 15 valid samples in a row, so that every 16 cycles hold a gap
        if (run_length[c] >= 15)
          v = 0;
      end
    endcase
    period_phase[c] = (period_phase[c] + 1) % 16;
    run_length[c] = v ? run_length[c] + 1 : 0;
    return v;
  endfunction

  function automatic bit pick_frame(input int c);
    if (storm[c])
      return 1;
    if (frame_request[c]) begin
      frame_request[c] = 0;
      frame_time[c] = $realtime;
      frame_edge[c] = edge_count;
      return 1;
    end
    // A random marker only while no swap is armed or being armed
    if (frames_random && !armed[c] && !control_busy[c])
      return stim_range(0, 7) == 0;
    return 0;
  endfunction

  function automatic void drive_chain(input int c);
    bit v;
    bit f;
    sample_t s [2];
    envelope_t env0;
    envelope_t env1;
    entry_t e = '0;

    v = pick_valid(c);
    s[0] = pick_sample(c, 0);
    s[1] = pick_sample(c, 1);
    f = v ? pick_frame(c) : bit'(stim_rand() % 2);

    // Worked example: 4096 + 0j through c1 = 2047 gives 4094
    if (inject_example && c == 0 && v && stim_range(0, 5) == 0) begin
      s[0] = '{i: 14'sd4096, q: 14'sd0};
      s[1].i = 14'(stim_range(-40, 40));
      s[1].q = 14'(stim_range(-40, 40));
      e.hard = 1;
      e.hard_value = '{i: 14'sd4094, q: 14'sd0};
    end

    in_valid[c] = v;
    in_frame[c] = f;
    for (int b = 0; b < 2; b++) begin
      in_i[2 * c + b] = s[b].i;
      in_q[2 * c + b] = s[b].q;
    end

    if (taking && v) begin
      env0 = envelope(s[0].i, s[0].q);
      env1 = envelope(s[1].i, s[1].q);
      if (!storm[c] && f && armed[c])
        take_swap(c);
      shift_history(2 * c, s[0], env0, env1);
      shift_history(2 * c + 1, s[1], env1, env0);
      e.valid = 1;
      e.frame = f;
      e.unloaded = !loaded[c];
      chain_prediction(c, bank_pointer[c], loaded[c], env0, env1, e.data[0], e.data[1]);
      if (loaded[c] && int'(predicted_region) == watch_region[c])
        watch_hits[c]++;
      if (storm[c]) begin
        e.ambiguous = 1;
        chain_prediction(c, !bank_pointer[c], 1, env0, env1, e.alt[0], e.alt[1]);
      end
      if (e.hard && !loaded[c])
        e.hard = 0;
      taken_count[c]++;
      taken_edge[c][taken_tail[c]] = edge_count;
      taken_tail[c] = (taken_tail[c] + 1) % 64;
    end else
      e.hard = 0;
    ring[c][int'(edge_count % RING)] = e;
  endfunction

  // Output check

  function automatic string show(input sample_t s);
    return $sformatf("(%0d, %0d)", s.i, s.q);
  endfunction

  function automatic void check_chain(input int c);
    entry_t e = ring[c][int'((edge_count - LATENCY + RING) % RING)];
    sample_t got [2];
    bit match_old;
    bit match_new;
    int latency;

    got[0] = '{i: out_i[2 * c], q: out_q[2 * c]};
    got[1] = '{i: out_i[2 * c + 1], q: out_q[2 * c + 1]};
    if (edge_count < judge_from)
      return;

    if (!e.ambiguous) begin
      if (out_valid[c] !== e.valid || out_frame[c] !== e.frame)
        fail($sformatf("chain %0d edge %0d: valid/frame %b/%b, expected %b/%b",
                       c, edge_count, out_valid[c], out_frame[c], e.valid, e.frame));
      for (int b = 0; b < 2; b++)
        if (got[b] !== e.data[b])
          fail($sformatf("chain %0d band %0d edge %0d: output %s, expected %s (valid %b, %s)",
                         c, b, edge_count, show(got[b]), show(e.data[b]), e.valid,
                         e.unloaded ? "not loaded" : "loaded"));
    end else begin
      match_old = out_valid[c] === e.valid && out_frame[c] === e.frame &&
                  got[0] === e.data[0] && got[1] === e.data[1];
      match_new = out_valid[c] === e.valid && out_frame[c] === e.frame &&
                  got[0] === e.alt[0] && got[1] === e.alt[1];
      if (e.valid) begin
        storm_samples[c]++;
        if (match_old) storm_old_matches[c]++;
        if (match_new) storm_new_matches[c]++;
        if (e.data !== e.alt) storm_distinct[c]++;
      end
      if (!storm_new[c] && !match_old && match_new) begin
        storm_new[c] = 1;
        storm_switches[c]++;
        storm_switch_index[c] = storm_samples[c] - 1;
      end else if (storm_new[c] ? !match_new : !match_old)
        fail($sformatf("chain %0d edge %0d during swap window: outputs %s %s match %s bank (old %s %s, new %s %s)",
                       c, edge_count, show(got[0]), show(got[1]), storm_new[c] ? "not the new" : "neither",
                       show(e.data[0]), show(e.data[1]), show(e.alt[0]), show(e.alt[1])));
    end

    if (e.hard) begin
      example_checked++;
      if (got[0] !== e.hard_value)
        fail($sformatf("chain 0 band 0 edge %0d: worked example gives %s, expected %s",
                       edge_count, show(got[0]), show(e.hard_value)));
    end

    if (out_valid[c] === 1'b1) begin
      if (taken_head[c] == taken_tail[c])
        fail($sformatf("chain %0d edge %0d: output sample without an input sample", c, edge_count));
      else begin
        latency = int'(edge_count - taken_edge[c][taken_head[c]]);
        taken_head[c] = (taken_head[c] + 1) % 64;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      for (int b = 0; b < 2; b++) begin
        output_count[2 * c + b]++;
        if (!e.unloaded && !e.ambiguous && got[b] === e.data[b])
          data_checked[2 * c + b]++;
        if (got[b].i === 14'sd8191) saturation_seen[0] = 1;
        if (got[b].i === -14'sd8192) saturation_seen[1] = 1;
        if (got[b].q === 14'sd8191) saturation_seen[2] = 1;
        if (got[b].q === -14'sd8192) saturation_seen[3] = 1;
      end
      if (e.unloaded && !e.ambiguous)
        zero_checked[c]++;
    end
  endfunction

  function automatic void update_reset();
    if (!rst_n) begin
      // Outputs are judged again 4 edges after the reset pin falls
      if (!in_reset) begin
        in_reset = 1;
        judge_from = edge_count + 4;
        clear_ring();
        model_core_reset();
      end
      since_release = 0;
      taking = 0;
    end else begin
      in_reset = 0;
      // Samples are taken from the third edge after the pin rises
      taking = since_release >= 2;
      if (since_release < 2)
        since_release++;
    end
  endfunction

  task automatic sample_process();
    forever begin
      @(posedge clk);
      #1;
      edge_count++;
      update_reset();
      check_chain(0);
      check_chain(1);
      drive_chain(0);
      drive_chain(1);
      if (idle_watch) begin
        for (int c = 0; c < 2; c++)
          if (!in_valid[c])
            gap_count[c]++;
        if (!in_valid[0] && !in_valid[1])
          both_idle_count++;
      end
    end
  endtask

  // Register model, applied when reg_ack is seen

  function automatic logic [31:0] status_value();
    logic [31:0] value = '0;
    for (int c = 0; c < 2; c++) begin
      value[c] = armed[c];
      value[4 + c] = bank_pointer[c];
      value[8 + c] = loaded[c];
      value[12 + c] = sticky[c];
    end
    value[16] = reset_seen;
    return value;
  endfunction

  function automatic bit threshold_slot(input logic [7:0] addr, output int c, output int band,
                                        output int j);
    int limit;
    j = int'(addr[3:0]);
    c = addr[6];
    band = addr[4];
    case (addr[7:4])
      4'h2, 4'h4: limit = 15;
      4'h3, 4'h5: limit = 7;
      default: limit = 0;
    endcase
    return j < limit;
  endfunction

  function automatic void advance_coef_addr();
    logic [6:0] region_index = coef_addr[6:0];
    logic [2:0] index = coef_addr[10:8];
    // From the last coefficient or an absent index, index 0 of the next region
    if (index < coef_count - 1)
      coef_addr[10:8] = index + 1;
    else begin
      coef_addr[10:8] = 0;
      coef_addr[6:0] = region_index + 1;
    end
  endfunction

  function automatic void model_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                       output logic [31:0] expected, output bit known);
    int c;
    int band;
    int j;
    int p;
    int index;
    int region_index;
    bit shadow;

    expected = '0;
    known = 1;
    if (threshold_slot(addr, c, band, j)) begin
      shadow = !bank_pointer[c];
      if (write) begin
        if (armed[c])
          sticky[c] = 1;
        else
          thresholds[c][shadow][band][j] = wdata[13:0];
      end
      expected = {18'b0, thresholds[c][shadow][band][j]};
      return;
    end
    case (addr)
      ADDR_ID:
        expected = {ID_VALUE[31:4], 4'(depth)};
      ADDR_CONTROL:
        if (write)
          for (c = 0; c < 2; c++)
            if (wdata[4 + c])
              armed[c] = 0;
            else if (wdata[c])
              armed[c] = 1;
      ADDR_STATUS: begin
        if (write) begin
          for (c = 0; c < 2; c++)
            if (wdata[12 + c])
              sticky[c] = 0;
          if (wdata[16])
            reset_seen = 0;
        end
        expected = status_value();
      end
      ADDR_COEF_ADDR: begin
        if (write) begin
          coef_addr = {wdata[13:12], 1'b0, wdata[10:8], 1'b0, wdata[6:0]};
        end
        expected = {18'b0, coef_addr};
      end
      ADDR_COEF_DATA: begin
        p = coef_addr[13:12];
        c = p / 2;
        index = coef_addr[10:8];
        region_index = coef_addr[6:0];
        shadow = !bank_pointer[c];
        if (write) begin
          if (armed[c])
            sticky[c] = 1;
          else begin
            if (index < coef_count) begin
              coef_mirror[p][shadow][region_index][index] = wdata[23:0];
              coef_known[p][shadow][region_index][index] = 1;
            end else
              sticky[c] = 1;
            advance_coef_addr();
          end
        end else begin
          if (index < coef_count) begin
            expected = {8'b0, coef_mirror[p][shadow][region_index][index]};
            known = coef_known[p][shadow][region_index][index];
          end
          advance_coef_addr();
        end
      end
      default: ;
    endcase
  endfunction

  // Register agent: one request at a time, four-phase handshake

  function automatic void record_ack_edges(input logic [7:0] addr, input int edges);
    int kind = addr == ADDR_COEF_DATA;
    int bound = kind ? COEFFICIENT_ACK_BOUND : REGISTER_ACK_BOUND;
    if (!ack_bounds)
      return;
    ack_count[kind]++;
    if (edges > ack_edges_max[kind])
      ack_edges_max[kind] = edges;
    if (edges > bound)
      fail($sformatf("%s access to %h acknowledged %0d reg_clk edges after the edge that took reg_req, bound %0d",
                     kind ? string'("coefficient") : string'("register"), addr, edges, bound));
  endfunction

  // While the reset-seen bit is set, every write but one to STATUS fails
  function automatic bit refused(input request_t request);
    return request.write && request.addr != ADDR_STATUS && reset_seen;
  endfunction

  // Requests held across a reset release
  //
  // A request waiting when the core leaves reset (the second clk edge after
  // rst_n rises) or when reg_rst_n rises is taken at the fifth reg_clk edge
  // after that event, counted from the later one where both apply. The ports
  // show the take only for a write refused on the reset-seen bit, which both
  // resets set. The port fails it without the core, with reg_ack high after
  // the edge that follows the take, so we count that edge minus one. Other
  // held requests must be acknowledged within their bound of the fifth edge.
  //
  // The fifth edge is also the latest, because the core's acknowledge is
  // seen low by then. A core reset of 60 ns clears it while the pin is still
  // low. After reg_rst_n falls the core drops it within three clk edges and
  // it crosses back in two reg_clk edges, well inside a pulse of one reg_clk
  // cycle and the five edges after it.
  //
  // A request counts when its first reg_clk edge comes before the fifth. For
  // a core reset that edge must also come at least three edges after rst_n
  // fell, once the register side has seen the reset, and the pulse must meet
  // the 60 ns minimum. Nothing counts in scan mode, which bypasses the
  // synchronizers.
  function automatic int held_case(output longint reference);
    longint first_seen = raise_rise + 1;
    bit core_held = core_out && core_release_counted && !request_cut && first_seen - core_fall_rise >= 3
                    && first_seen - core_left_rise < HELD_TAKE_EDGE;
    bit register_held = core_out && register_release_counted
                        && first_seen - register_release_rise < HELD_TAKE_EDGE
                        && (core_held || core_left_rise <= register_release_rise);

    reference = 0;
    if (register_held && (!core_held || register_release_rise >= core_left_rise)) begin
      reference = register_release_rise;
      return 1;
    end
    if (core_held) begin
      reference = core_left_rise;
      return 0;
    end
    return -1;
  endfunction

  function automatic string held_name(input int which);
    return which ? string'("reg_rst_n rose") : string'("the core left reset");
  endfunction

  // Last edge by which reg_ack must be high
  function automatic int held_ack_limit(input request_t request);
    if (refused(request))
      return HELD_TAKE_EDGE + 1;
    return HELD_TAKE_EDGE + (request.addr == ADDR_COEF_DATA ? COEFFICIENT_ACK_BOUND : REGISTER_ACK_BOUND);
  endfunction

  function automatic void watch_held_request();
    longint reference;
    int which = held_case(reference);
    int limit;
    if (which < 0 || held_late)
      return;
    limit = held_ack_limit(current_request);
    if (reg_rises - reference >= limit) begin
      held_late = 1;
      fail($sformatf("%s to %h held across a release not acknowledged by reg_clk edge %0d after %s",
                     current_request.write ? string'("write") : string'("read"), current_request.addr, limit,
                     held_name(which)));
    end
  endfunction

  function automatic void record_held_request(input bit failed);
    longint reference;
    int which = held_case(reference);
    int ack_edge = int'(reg_rises - reference);
    int taken_edge = ack_edge - 1;
    real phase = which ? register_release_phase : core_left_phase;

    if (which < 0)
      return;
    if (!held_late && ack_edge > held_ack_limit(current_request))
      fail($sformatf("%s to %h held across a release acknowledged at reg_clk edge %0d after %s, limit %0d",
                     current_request.write ? string'("write") : string'("read"), current_request.addr,
                     ack_edge, held_name(which), held_ack_limit(current_request)));
    if (!(refused(current_request) && failed)) begin
      held_served_count[which]++;
      if (ack_edge < held_served_min[which]) held_served_min[which] = ack_edge;
      if (ack_edge > held_served_max[which]) held_served_max[which] = ack_edge;
      return;
    end

    held_taken_count[which]++;
    if (taken_edge < held_taken_min[which]) held_taken_min[which] = taken_edge;
    if (taken_edge > held_taken_max[which]) held_taken_max[which] = taken_edge;
    held_phase_bins[which] |= 1 << int'($floor(phase));
    if (phase < held_phase_min[which]) held_phase_min[which] = phase;
    if (phase > held_phase_max[which]) held_phase_max[which] = phase;
    if (taken_edge < HELD_TAKE_EDGE)
      fail($sformatf("held request taken before the fifth reg_clk edge: write to %h at edge %0d after %s",
                     current_request.addr, taken_edge, held_name(which)));
  endfunction

  function automatic void report_held_requests(input int which);
    string taken = "no refused writes";
    string served = "no other requests";
    if (held_taken_count[which] > 0)
      taken = $sformatf("%0d refused writes taken at reg_clk edge %0d to %0d, at %0d phases %0.2f to %0.2f ns after a reg_clk edge",
                        held_taken_count[which], held_taken_min[which], held_taken_max[which],
                        $countones(held_phase_bins[which]), held_phase_min[which], held_phase_max[which]);
    if (held_served_count[which] > 0)
      served = $sformatf("%0d other requests acknowledged at edge %0d to %0d", held_served_count[which],
                         held_served_min[which], held_served_max[which]);
    $display("NOTE held until %s: %s, %s", held_name(which), taken, served);
  endfunction

  // Normal acknowledge of a request that a core reset met after the port
  // took it. The core served it before the reset, so its effect is gone and
  // a read returns the state from before the reset.
  function automatic void check_cut_ack(input request_t request, input logic [31:0] rdata);
    if (cut_refused)
      fail($sformatf("write to %h performed while the reset-seen bit was set", request.addr));
    else if (request.write) begin
      if (rdata !== '0)
        fail($sformatf("reg_rdata is %h during the acknowledge of a write", rdata));
    end else if (!cut_known) begin
      if (!unknown_reads_ok)
        fail($sformatf("bench: read of address %h whose data was never written", request.addr));
    end else if (rdata !== cut_expected)
      fail($sformatf("read of address %h served before the core reset gives %h, expected %h",
                     request.addr, rdata, cut_expected));
  endfunction

  function automatic void check_normal_ack(input request_t request, input logic [31:0] rdata);
    logic [31:0] expected;
    bit known;

    // The test applies an unchecked write to the model itself
    if (request.raw) begin
      if (request.write && rdata !== '0)
        fail($sformatf("reg_rdata is %h during the acknowledge of a write", rdata));
      return;
    end
    if (request.addr == ADDR_ID && !request.write && !depth_known) begin
      depth = int'(rdata[3:0]);
      depth_known = 1;
      if (rdata[31:4] !== ID_VALUE[31:4] || !(depth inside {2, 3}))
        fail($sformatf("ID reads %h", rdata));
      else
        coef_count = coefficient_count(depth);
    end
    model_access(request.write, request.addr, request.data, expected, known);
    if (request.write) begin
      if (rdata !== '0)
        fail($sformatf("reg_rdata is %h during the acknowledge of a write", rdata));
    end else if (!known) begin
      if (!unknown_reads_ok)
        fail($sformatf("bench: read of address %h whose data was never written", request.addr));
    end else if (rdata !== expected)
      fail($sformatf("read of address %h gives %h, expected %h", request.addr, rdata, expected));
  endfunction

  task automatic register_process();
    int state = 0;
    int waited = 0;
    int linger = 0;
    bit req_at_edge;

    forever begin
      @(posedge reg_clk);
      #1;
      reg_edge_count++;
      req_at_edge = reg_req;

      if (reg_edge_count >= reg_judge_from) begin
        if (reg_ack !== 1'b0 && !(reg_ack === 1'b1 && req_at_edge && reg_rst_n))
          fail($sformatf("reg_ack is %b with reg_req %b and reg_rst_n %b at the edge",
                         reg_ack, req_at_edge, reg_rst_n));
        if (reg_ack !== 1'b1 && reg_rdata !== '0)
          fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      end

      if (!reg_rst_n && state != 0) begin
        reg_req = 0;
        completed_aborted = state == 1;
        completed_failed = 0;
        request_open = 0;
        completed++;
        state = 0;
      end

      case (state)
        1: begin
          if (reg_ack === 1'b1) begin
            record_ack_edges(current_request.addr, int'(reg_edge_count - raise_edge) - 1);
            request_open = 0;
            completed_cut = request_cut;
            completed_unseen = request_unseen;
            completed_failed = reg_rdata[31] === 1'b1;
            record_held_request(completed_failed);
            if (completed_failed) begin
              if (reg_rdata !== FAILED_RDATA)
                fail($sformatf("failed acknowledge of address %h carries reg_rdata %h", current_request.addr,
                               reg_rdata));
              if (!request_cut && !refused(current_request) && !failure_allowed)
                fail($sformatf("%s to %h ended as failed with no core reset during the request and the reset-seen bit clear",
                               current_request.write ? string'("write") : string'("read"), current_request.addr));
            end else if (reg_rdata[31] !== 1'b0)
              fail($sformatf("reg_rdata bit 31 is %b in the acknowledge of address %h", reg_rdata[31],
                             current_request.addr));
            else if (request_unseen)
              fail($sformatf("request to %h raised before the core reset was served after it", current_request.addr));
            else if (request_cut)
              check_cut_ack(current_request, reg_rdata);
            else if (refused(current_request))
              fail($sformatf("write to %h performed while the reset-seen bit is set", current_request.addr));
            else
              check_normal_ack(current_request, reg_rdata);
            completed_rdata = reg_rdata;
            linger = port_rand() % 4;
            if (linger > 2)
              linger = 0;
            state = 3;
          end else begin
            watch_held_request();
            if (++waited > ACK_LIMIT) begin
              fail($sformatf("no reg_ack within %0d cycles for address %h", ACK_LIMIT, current_request.addr));
              $fatal(1, "BENCH FAIL: register port hangs");
            end
          end
        end
        2: begin
          completed_aborted = 0;
          completed++;
          state = 0;
        end
        3:
          // The requester may keep reg_req up for a while after reg_ack
          if (linger > 0) begin
            linger--;
            if (reg_ack !== 1'b1 || reg_rdata !== completed_rdata)
              fail($sformatf("reg_ack %b, reg_rdata %h while reg_req stays high after the acknowledge",
                             reg_ack, reg_rdata));
          end
        default: ;
      endcase

      if (state == 3 && linger == 0) begin
        reg_req = 0;
        reg_write = port_rand() % 2;
        reg_addr = port_rand();
        reg_wdata = port_rand();
        state = 2;
      end

      if (state == 0 && reg_rst_n && pending.size() > 0) begin
        current_request = pending.pop_front();
        reg_req = 1;
        reg_write = current_request.write;
        reg_addr = current_request.addr;
        reg_wdata = current_request.data;
        request_open = 1;
        request_seen = 0;
        request_cut = 0;
        request_unseen = 0;
        raise_edge = reg_edge_count;
        raise_rise = reg_rises;
        held_late = 0;
        raised++;
        waited = 0;
        state = 1;
      end
    end
  endtask

  // Scan outputs stay low whenever scan_en is low
  task automatic scan_out_process();
    forever begin
      @(posedge clk);
      if (scan_en === 1'b0 && scan_out !== 8'h00)
        fail($sformatf("scan_out is %h while scan_en is low", scan_out));
    end
  endtask

  // Whether the port can have taken the open request, edge by edge
  task automatic request_edge_process();
    forever begin
      @(posedge reg_clk);
      if (request_open && reg_req === 1'b1)
        request_seen = 1;
    end
  endtask

  // A core reset cuts off a raised request. It fails, unless its
  // acknowledge reached the port first, which needs an edge that saw it.
  // The expected read data of a cut request is taken here, before the model
  // resets.
  task automatic core_reset_process();
    realtime fall_time;
    forever begin
      @(negedge rst_n);
      fall_time = $realtime;
      if (request_open && !request_cut) begin
        request_cut = 1;
        request_unseen = !request_seen;
        cut_refused = refused(current_request);
        model_access(current_request.write, current_request.addr, current_request.data, cut_expected,
                     cut_known);
      end
      reset_seen = 1;

      // Pulse width
      @(posedge rst_n);
      if (!short_reset_allowed && $realtime - fall_time < RESET_MIN_NS - 0.001)
        fail($sformatf("bench: rst_n held low for %0.2f ns, less than the %0.0f ns minimum",
                       $realtime - fall_time, RESET_MIN_NS));
    end
  endtask

  // The requester is reset with the register side
  task automatic register_reset_process();
    forever begin
      @(negedge reg_rst_n);
      reg_req = 0;
      reset_seen = 1;
    end
  endtask

  // The core leaves reset at the second clk edge after rst_n rises. Levels
  // are waited on rather than edges, so that a pulse inside those two edges
  // is not missed.
  task automatic core_release_process();
    realtime fall_time;
    forever begin
      wait (rst_n === 1'b0);
      fall_time = $realtime;
      core_out = 0;
      core_fall_rise = reg_rises;
      wait (rst_n === 1'b1);
      core_release_counted = $realtime - fall_time >= RESET_MIN_NS - 0.001 && !scan_mode;
      repeat (2) @(posedge clk or negedge rst_n);
      if (rst_n === 1'b1) begin
        core_out = 1;
        core_left_rise = reg_rises;
        core_left_phase = $realtime - reg_rise_time;
      end
    end
  endtask

  task automatic register_release_process();
    realtime fall_time;
    forever begin
      @(negedge reg_rst_n);
      fall_time = $realtime;
      @(posedge reg_rst_n);
      register_release_rise = reg_rises;
      register_release_phase = $realtime - reg_rise_time;
      register_release_counted = $realtime - fall_time >= REG_PERIOD_NS && !scan_mode;
    end
  endtask

  // Test helpers

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_reg(input int n);
    repeat (n) @(posedge reg_clk);
  endtask

  // Shortest core reset in clk cycles
  function automatic int reset_cycles();
    return int'($ceil(RESET_MIN_NS / period_ns));
  endfunction

  function automatic int unsigned post_request(input bit write, input logic [7:0] addr,
                                               input logic [31:0] data);
    pending.push_back('{raw: 1'b0, write: write, addr: addr, data: data});
    issued++;
    return issued;
  endfunction

  // A read that leaves the model alone, for state the test decides from
  task automatic read_unchecked(input logic [7:0] addr, output logic [31:0] data);
    int unsigned id;
    pending.push_back('{raw: 1'b1, write: 1'b0, addr: addr, data: test_rand()});
    issued++;
    id = issued;
    wait_request(id);
    data = completed_rdata;
  endtask

  task automatic wait_request(input int unsigned id);
    while (completed < id)
      @(posedge reg_clk);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    wait_request(post_request(1, addr, data));
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    wait_request(post_request(0, addr, test_rand()));
    data = completed_rdata;
  endtask

  task automatic check_register(input logic [7:0] addr);
    logic [31:0] data;
    read_register(addr, data);
  endtask

  // Writes fail after either reset until software clears the reset-seen bit
  task automatic clear_reset_seen();
    write_register(ADDR_STATUS, 32'h0001_0000);
    check_register(ADDR_STATUS);
  endtask

  // Unused bits carry noise so that the port must mask them
  task automatic set_coef_addr(input int p, input int region_index, input int index);
    logic [31:0] data = test_rand();
    data[13:12] = p;
    data[10:8] = index;
    data[6:0] = region_index;
    write_register(ADDR_COEF_ADDR, data);
  endtask

  task automatic write_threshold(input int c, input int band, input int j, input envelope_t value);
    logic [31:0] data = test_rand();
    data[13:0] = value;
    write_register(8'(8'h20 + c * 8'h20 + band * 8'h10 + j), data);
  endtask

  // Arm and disarm with random markers held off around the request
  task automatic control_write(input logic [31:0] data);
    for (int c = 0; c < 2; c++)
      if (data[c] || data[4 + c])
        control_busy[c] = 1;
    wait_clk(8);
    write_register(ADDR_CONTROL, data);
    wait_clk(2);
    control_busy[0] = 0;
    control_busy[1] = 0;
  endtask

  task automatic request_frame(input int c);
    frame_request[c] = 1;
    while (frame_request[c])
      @(posedge clk);
  endtask

  task automatic arm_and_swap(input int c);
    int swaps = swap_count[c];
    control_write(32'(1) << c);
    request_frame(c);
    wait_clk(12);
    if (swap_count[c] != swaps + 1)
      fail($sformatf("bench: chain %0d did not swap on its marker", c));
    check_register(ADDR_STATUS);
  endtask

  function automatic sample_t random_witness();
    sample_t w;
    int scale = test_range(1, 4);
    w.i = 14'((int'(test_rand() % 16384) - 8192) / scale);
    w.q = 14'((int'(test_rand() % 16384) - 8192) / scale);
    return w;
  endfunction

  // Thresholds of a chain's shadow bank: zeros always reached, active ones
  // at the envelope of a witness sample, the rest never reached. The
  // regions that samples can reach are then a block of (n0+1) x (n1+1).
  task automatic program_thresholds(input int c, input int zeros0, input int active0,
                                    input int zeros1, input int active1);
    bit shadow = !bank_pointer[c];
    int order [15];
    int limit;
    int zeros;
    int active;
    int pick;
    int swap_value;
    envelope_t value;
    sample_t w;

    for (int band = 0; band < 2; band++) begin
      witness_count[c][shadow][band] = 0;
      active_count[c][shadow][band] = 0;
      limit = band == 0 ? 15 : 7;
      zeros = band == 0 ? zeros0 : zeros1;
      active = band == 0 ? active0 : active1;
      for (int j = 0; j < limit; j++)
        order[j] = j;
      for (int j = limit - 1; j > 0; j--) begin
        pick = test_range(0, j);
        swap_value = order[j];
        order[j] = order[pick];
        order[pick] = swap_value;
      end
      for (int k = 0; k < limit; k++) begin
        if (k < zeros)
          value = 0;
        else if (k < zeros + active) begin
          do begin
            w = random_witness();
            value = envelope(w.i, w.q);
          end while (value < 200);
        end else
          value = 14'(test_range(UNREACHED_MIN, 16383));
        write_threshold(c, band, order[k], value);
        if (k >= zeros && k < zeros + active) begin
          witness[c][shadow][band][witness_count[c][shadow][band]] = w;
          witness_count[c][shadow][band]++;
          active_slot[c][shadow][band][active_count[c][shadow][band]] = order[k];
          active_count[c][shadow][band]++;
        end
      end
    end

    region_count[c][shadow] = 0;
    for (int l = 0; l <= active0; l++)
      for (int m = 0; m <= active1; m++) begin
        region_list[c][shadow][region_count[c][shadow]] = (zeros0 + l) * 8 + zeros1 + m;
        region_count[c][shadow]++;
      end
  endtask

  // New values for the active thresholds and two regions of a loaded
  // shadow bank, which keeps its region subset
  task automatic refresh_shadow(input int c);
    bit shadow = !bank_pointer[c];
    int count = region_count[c][shadow];
    int first;
    sample_t w;
    envelope_t value;

    for (int band = 0; band < 2; band++) begin
      witness_count[c][shadow][band] = 0;
      for (int k = 0; k < active_count[c][shadow][band]; k++) begin
        do begin
          w = random_witness();
          value = envelope(w.i, w.q);
        end while (value < 200);
        write_threshold(c, band, active_slot[c][shadow][band][k], value);
        witness[c][shadow][band][k] = w;
        witness_count[c][shadow][band]++;
      end
    end
    first = test_range(0, count - 1);
    for (int p = 2 * c; p < 2 * c + 2; p++)
      for (int k = 0; k < 2; k++) begin
        set_coef_addr(p, region_list[c][shadow][(first + k) % count], 0);
        for (int index = 0; index < coef_count; index++)
          write_coef(random_coef(index, COEF_NORMAL));
      end
  endtask

  task automatic program_random_thresholds(input int c);
    int active0;
    int active1;
    int zeros0;
    int zeros1;
    case (test_range(0, 5))
      0: begin active0 = 3; active1 = 3; end
      1: begin active0 = 1; active1 = 5; end
      2: begin active0 = 3; active1 = 1; end
      default: begin active0 = 1; active1 = 3; end
    endcase
    zeros0 = test_range(0, 15 - active0);
    zeros1 = test_range(0, 7 - active1);
    program_thresholds(c, zeros0, active0, zeros1, active1);
  endtask

  function automatic coef_t random_coef(input int index, input int profile);
    coef_t value;
    int tap;
    int term;
    bit present;

    coef_slot(depth, index, tap, term, present);
    value = test_rand();
    if (profile == COEF_LARGE) begin
      value.i = test_rand() % 2 ? 12'sd2047 : -12'sd2048;
      value.q = test_rand() % 2 ? 12'sd2047 : -12'sd2048;
      if (test_range(0, 3) == 0)
        value.q = test_rand();
    end else if (term > 1 && test_range(0, 3) != 0) begin
      value.i = 12'(test_range(-300, 300));
      value.q = 12'(test_range(-300, 300));
    end
    return value;
  endfunction

  task automatic write_coef(input coef_t value);
    logic [31:0] data = test_rand();
    data[23:0] = value;
    write_register(ADDR_COEF_DATA, data);
  endtask

  function automatic logic [13:0] coef_addr_of(input int p, input int region_index, input int index);
    return {2'(p), 1'b0, 3'(index), 1'b0, 7'(region_index)};
  endfunction

  // Coefficients of the prepared regions, into the chain's shadow bank
  task automatic load_regions(input int c, input int profile);
    bit shadow = !bank_pointer[c];
    int region_index;
    for (int p = 2 * c; p < 2 * c + 2; p++)
      for (int k = 0; k < region_count[c][shadow]; k++) begin
        region_index = region_list[c][shadow][k];
        if (coef_addr != coef_addr_of(p, region_index, 0))
          set_coef_addr(p, region_index, 0);
        for (int index = 0; index < coef_count; index++)
          write_coef(random_coef(index, profile));
      end
  endtask

  task automatic verify_regions(input int c);
    bit shadow = !bank_pointer[c];
    int region_index;
    for (int p = 2 * c; p < 2 * c + 2; p++)
      for (int k = 0; k < region_count[c][shadow]; k++) begin
        region_index = region_list[c][shadow][k];
        if (coef_addr != coef_addr_of(p, region_index, 0))
          set_coef_addr(p, region_index, 0);
        for (int index = 0; index < coef_count; index++)
          check_register(ADDR_COEF_DATA);
      end
    check_register(ADDR_COEF_ADDR);
  endtask

  task automatic verify_thresholds(input int c);
    for (int j = 0; j < 15; j++)
      check_register(8'(8'h20 + c * 8'h20 + j));
    for (int j = 0; j < 7; j++)
      check_register(8'(8'h30 + c * 8'h20 + j));
  endtask

  // Both bands of a chain share the index and data of a threshold write. We
  // write each index in both bands back to back, band 0 first in one pass and
  // band 1 first in the next, and read the whole shadow bank back after each.
  task automatic check_threshold_bands(input int c);
    envelope_t expected [2][15];
    logic [31:0] data;
    int band;
    int limit;
    int offset;

    for (int pass = 0; pass < 2; pass++) begin
      offset = 8192 * pass + test_range(1, 31);
      for (int j = 0; j < 15; j++)
        for (int k = 0; k < 2; k++) begin
          band = k ^ pass;
          if (band == 0 || j < 7) begin
            expected[band][j] = 14'(offset + 512 * band + 32 * j);
            write_threshold(c, band, j, expected[band][j]);
          end
        end

      for (band = 0; band < 2; band++) begin
        limit = band == 0 ? 15 : 7;
        for (int j = 0; j < limit; j++) begin
          read_register(8'(8'h20 + c * 8'h20 + band * 8'h10 + j), data);
          require(data[13:0] === expected[band][j],
                  $sformatf("chain %0d band %0d threshold %0d reads %h after writes with band %0d first, expected %h",
                            c, band, j, data[13:0], pass, expected[band][j]));
        end
      end
    end
  endtask

  task automatic bring_up(input int c, input int profile);
    program_random_thresholds(c);
    load_regions(c, profile);
    arm_and_swap(c);
  endtask

  // Both resets fall after time 0, so that every flop sees the edge, also
  // those behind a clock gate that stays closed during reset
  task automatic start_up();
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    wait_clk(reset_cycles());
    @(posedge reg_clk);
    #0.8;
    reg_rst_n = 1;
    @(posedge clk);
    #0.8;
    rst_n = 1;
    wait_reg(2);
    check_register(ADDR_ID);
    check_register(ADDR_STATUS);
    clear_reset_seen();
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #0.8;
    rst_n = 0;
    wait_clk(cycles);
    #0.8;
    rst_n = 1;
  endtask

  // Hold a chain's valid high for 15 cycles after a gap
  task automatic hold_chain(input int c);
    hold_state[c] = 1;
    while (hold_state[c] != 2)
      @(posedge clk);
  endtask

  task automatic release_hold(input int c);
    while (hold_state[c] == 2)
      @(posedge clk);
    hold_state[c] = 0;
  endtask

  // Marker on every sample while an arm request is in flight: the outputs
  // must move from the old bank to the new one at exactly one sample.
  task automatic storm_swap(input int c);
    storm_new[c] = 0;
    @(posedge clk);
    #0.5;
    storm[c] = 1;
    wait_clk(6);
    write_register(ADDR_CONTROL, 32'(1) << c);
    wait_clk(3);
    #0.5;
    storm[c] = 0;
    take_swap(c);
    wait_clk(LATENCY + 4);
    if (!storm_new[c])
      fail($sformatf("chain %0d: no switch to the new bank inside the arm window", c));
    check_register(ADDR_STATUS);
  endtask

  task automatic set_traffic(input int mode);
    for (int c = 0; c < 2; c++) begin
      traffic[c] = mode;
      gap_position[c] = test_range(0, 15);
    end
  endtask

  task automatic drain();
    traffic[0] = TRAFFIC_OFF;
    traffic[1] = TRAFFIC_OFF;
    frames_random = 0;
    wait_clk(LATENCY + 8);
  endtask

  function automatic void require(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  // Runs

  task automatic test_workload();
    longint least;
    set_traffic(TRAFFIC_PERIODIC);
    frames_random = 1;
    start_up();
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);
    for (int k = 0; k < 8; k++) begin
      wait_clk(500);
      check_register(ADDR_STATUS);
      check_register(8'(8'h20 + test_range(0, 14)));
    end
    drain();

    least = 100;
    for (int p = 0; p < 4; p++) begin
      if (taken_count[p / 2] == 0)
        fail("no samples taken");
      else if (output_count[p] * 100 / taken_count[p / 2] < least)
        least = output_count[p] * 100 / taken_count[p / 2];
    end
    $display("FIGURE throughput_pct %0d", least);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  task automatic test_loading();
    logic [31:0] data;
    logic [7:0] unmapped [14] = '{8'h05, 8'h06, 8'h0f, 8'h10, 8'h1f, 8'h2f, 8'h37, 8'h3f,
                                  8'h4f, 8'h57, 8'h5f, 8'h60, 8'h80, 8'hff};
    int p;
    int region_index;

    set_traffic(TRAFFIC_PERIODIC);
    frames_random = 1;
    start_up();

    // Fixed and unmapped registers
    write_register(ADDR_ID, test_rand());
    check_register(ADDR_ID);
    check_register(ADDR_CONTROL);
    foreach (unmapped[k]) begin
      write_register(unmapped[k], test_rand());
      check_register(unmapped[k]);
    end
    write_register(ADDR_COEF_ADDR, 32'hffff_ffff);
    check_register(ADDR_COEF_ADDR);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    check_register(ADDR_STATUS);

    // Every threshold at a distinct value
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 15; j++)
        write_threshold(c, 0, j, 14'(1 + 1000 * c + 37 * j + test_range(0, 30)));
      for (int j = 0; j < 7; j++)
        write_threshold(c, 1, j, 14'(16383 - 1000 * c - 37 * j - test_range(0, 30)));
      verify_thresholds(c);
    end

    // Coefficients, read back through the address auto-advance
    for (int c = 0; c < 2; c++) begin
      program_random_thresholds(c);
      load_regions(c, COEF_NORMAL);
      verify_regions(c);
    end

    // Region 127 wraps to 0 in the same partition
    p = test_range(0, 3);
    set_coef_addr(p, 127, 0);
    for (int k = 0; k < 2 * coef_count; k++)
      write_coef(random_coef(k % coef_count, COEF_NORMAL));
    check_register(ADDR_COEF_ADDR);
    set_coef_addr(p, 127, 0);
    for (int k = 0; k < 2 * coef_count; k++)
      check_register(ADDR_COEF_DATA);
    check_register(ADDR_COEF_ADDR);

    // Index wrap from the middle of a region
    region_index = test_range(1, 100);
    set_coef_addr(p, region_index, 3);
    for (int k = 0; k < coef_count; k++)
      write_coef(random_coef(k, COEF_NORMAL));
    check_register(ADDR_COEF_ADDR);
    set_coef_addr(p, region_index, 3);
    for (int k = 0; k < coef_count; k++)
      check_register(ADDR_COEF_DATA);

    // Indices that name no coefficient at this depth
    for (int index = coef_count; index < 8; index++) begin
      set_coef_addr(p, region_index, index);
      write_coef(coef_t'(test_rand()));
      check_register(ADDR_COEF_ADDR);
      set_coef_addr(p, region_index, index);
      check_register(ADDR_COEF_DATA);
      check_register(ADDR_COEF_ADDR);
    end
    set_coef_addr(p, region_index, 3);
    for (int k = 0; k < coef_count; k++)
      check_register(ADDR_COEF_DATA);

    // The loaded banks carry traffic
    arm_and_swap(0);
    arm_and_swap(1);
    check_register(ADDR_STATUS);
    verify_thresholds(0);
    wait_clk(600);
    drain();
  endtask

  // Threshold reads against the swap

  // A threshold read of an armed chain whose banks differ at the address,
  // with the marker that takes the swap placed so that the swap lands a
  // given number of clk edges from the edge where the loader takes the
  // read: 0 is the take edge and 1 the serving edge. The read must return
  // the bank that is shadow in the serving cycle.
  //
  // The port takes reg_req at the first reg_clk edge after it rises, and
  // the loader takes the request at the third clk edge after that, behind
  // the two synchronizer stages. The marked sample swaps at its fifth edge.
  // Where that take falls against clk depends on the phase of the two
  // clocks, so the marker is placed from the clk edges that are left before
  // the port's take, with the chain held valid over it. The read is raised
  // late enough for the marker to lead the take by eight clk edges.
  task automatic read_against_swap(input int c, input int target, output int distance, output int offset,
                                   output real phase);
    bit armed_bank = bank_pointer[c];
    bit served_bank;
    int slots [$];
    int slot;
    int band;
    int j;
    int swaps;
    int lead;
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] other;
    int unsigned id;
    realtime port_take_time;
    realtime last_edge;
    realtime clk_period;
    longint take_edge;
    string when;

    distance = 1 << 20;
    offset = 0;
    phase = 0.0;
    for (band = 0; band < 2; band++)
      for (j = 0; j < (band == 0 ? 15 : 7); j++)
        if (thresholds[c][0][band][j] != thresholds[c][1][band][j])
          slots.push_back(band * 16 + j);
    if (slots.size() == 0) begin
      fail($sformatf("bench: no threshold of chain %0d differs between the banks", c));
      return;
    end
    slot = slots[test_range(0, slots.size() - 1)];
    band = slot / 16;
    j = slot % 16;
    addr = 8'(8'h20 + c * 8'h20 + band * 8'h10 + j);

    control_write(32'(1) << c);
    swaps = swap_count[c];

    // The last acknowledge must have crossed back low, so that the port
    // takes the read at the first reg_clk edge after reg_req rises
    wait_reg(3);

    @(posedge reg_clk);
    port_take_time = $realtime + 4 * REG_PERIOD_NS;
    #2;
    fork
      begin
        @(posedge clk);
        last_edge = $realtime;
        offset = 1;
        do begin
          @(posedge clk);
          offset++;
          clk_period = $realtime - last_edge;
          last_edge = $realtime;
          if (offset == 2)
            phase = port_take_time - $realtime - $floor((port_take_time - $realtime) / clk_period) * clk_period;
          // Edges from here to the marked sample's
          lead = int'($floor((port_take_time - $realtime) / clk_period)) + target - 2;
          if (lead == 2)
            hold_state[c] = 1;
        end while (lead > 0);
        request_frame(c);
      end
      begin
        wait_reg(2);
        #2;
        id = post_unchecked_read(addr);
        wait (raised >= id);
        @(posedge reg_clk);
        require($realtime - port_take_time < 0.001 && port_take_time - $realtime < 0.001,
                $sformatf("bench: read raised for a port take at %0.3f ns is taken at %0.3f ns", port_take_time,
                          $realtime));
        repeat (3) @(posedge clk);
        take_edge = edge_count + 1;
        wait_request(id);
        data = completed_rdata;
      end
    join
    release_hold(c);
    distance = int'(frame_edge[c] + 5 - take_edge);

    wait_clk(12);
    require(swap_count[c] == swaps + 1, $sformatf("bench: chain %0d did not swap on its marker", c));
    check_register(ADDR_STATUS);

    // Shadow bank of the serving cycle
    served_bank = distance <= 0 ? armed_bank : !armed_bank;
    expected = {18'b0, thresholds[c][served_bank][band][j]};
    other = {18'b0, thresholds[c][!served_bank][band][j]};
    if (distance == 0)
      when = "on the take edge";
    else if (distance == 1)
      when = "on the serving edge";
    else if (distance < 0)
      when = $sformatf("%0d clk edges before the take edge", -distance);
    else
      when = $sformatf("%0d clk edges after the take edge", distance);
    require(!completed_failed && data === expected,
            $sformatf("threshold read at %h of armed chain %0d, swap %s: reads %h (%s), expected %h from bank %0d, shadow in the serving cycle",
                      addr, c, when, data, data === other ? $sformatf("bank %0d", !served_bank) : "neither bank",
                      expected, served_bank));
  endtask

  // The swap swept from three clk edges before the take to three after it
  task automatic sweep_reads_against_swap(input int c);
    int distance;
    int offset;
    real phase;
    string pattern = "";

    for (int target = -3; target <= 3; target++) begin
      read_against_swap(c, target, distance, offset, phase);
      pattern = {pattern, $sformatf(" %0d:%0d", offset, distance)};
      require(distance == target,
              $sformatf("bench: threshold read of chain %0d placed for a swap %0d clk edges from the take, met it at %0d",
                        c, target, distance));
      if (distance == 0)
        $display("NOTE threshold read of chain %0d: swap on the take edge with the marker %0d clk edges after the reg_clk edge, port take %0.3f ns after a clk edge",
                 c, offset, phase);
      wait_clk(test_range(5, 40));
    end
    $display("NOTE threshold reads of chain %0d against the swap, marker edge:swap less take edge:%s", c, pattern);
  endtask

  task automatic test_swap();
    set_traffic(TRAFFIC_RANDOM);
    valid_percent = 90;
    frames_random = 1;
    start_up();
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);
    program_random_thresholds(0);
    load_regions(0, COEF_NORMAL);
    program_random_thresholds(1);
    load_regions(1, COEF_NORMAL);

    // Changed thresholds and coefficients in the shadow bank, swapped at a marker
    for (int c = 0; c < 2; c++) begin
      refresh_shadow(c);
      arm_and_swap(c);
      wait_clk(40);
    end

    // Both chains armed by one write
    refresh_shadow(0);
    control_write(32'h3);
    check_register(ADDR_STATUS);
    fork
      request_frame(0);
      request_frame(1);
    join
    wait_clk(12);
    check_register(ADDR_STATUS);
    wait_clk(100);

    // Markers on every sample while the arm request is in flight
    for (int round = 0; round < 4; round++) begin
      if (round >= 2)
        refresh_shadow(round % 2);
      storm_swap(round % 2);
      wait_clk(40);
    end
    require(storm_switches[0] == 2 && storm_switches[1] == 2, "bench: not every swap window saw a switch");
    wait_clk(40);

    // Threshold reads with the swap swept over the take and serving edges
    for (int c = 0; c < 2; c++)
      sweep_reads_against_swap(c);
    wait_clk(40);
    drain();
  endtask

  task automatic test_startup();
    logic [31:0] status;
    set_traffic(TRAFFIC_RANDOM);
    valid_percent = 95;
    frames_random = 0;
    start_up();

    // Loading in the gaps, with no marker yet
    program_random_thresholds(0);
    load_regions(0, COEF_NORMAL);
    program_random_thresholds(1);
    load_regions(1, COEF_NORMAL);
    while (taken_count[0] < 100 || taken_count[1] < 100)
      @(posedge clk);
    read_register(ADDR_STATUS, status);
    require(status[9:8] == 2'b00, "chains report loaded before their first swap");

    // Markers pass with zero data until the swap
    frames_random = 1;
    wait_clk(200);
    require(zero_checked[0] >= 100 && zero_checked[1] >= 100,
            $sformatf("bench: only %0d and %0d samples seen before the first swap",
                      zero_checked[0], zero_checked[1]));
    arm_and_swap(0);
    wait_clk(300);
    arm_and_swap(1);
    wait_clk(600);
    drain();
  endtask

  // Outputs of a chain stay zero while markers pass
  task automatic expect_zero_frames(input int c, input int frames);
    int seen = 0;
    int cycles = 0;
    while (seen < frames) begin
      @(posedge clk);
      #1.5;
      if (out_i[2 * c] !== '0 || out_q[2 * c] !== '0 || out_i[2 * c + 1] !== '0 || out_q[2 * c + 1] !== '0)
        fail($sformatf("chain %0d: data %s %s on the outputs of a chain that is not loaded", c,
                       show('{i: out_i[2 * c], q: out_q[2 * c]}), show('{i: out_i[2 * c + 1], q: out_q[2 * c + 1]})));
      if (out_valid[c] === 1'b1 && out_frame[c] === 1'b1)
        seen++;
      if (cycles % 24 == 0)
        frame_request[c] = 1;
      if (++cycles > 2000) begin
        fail($sformatf("chain %0d: only %0d of %0d frame markers reached the outputs", c, seen, frames));
        break;
      end
    end
  endtask

  function automatic bit outputs_zero();
    return out_valid === '0 && out_frame === '0 && out_i === '0 && out_q === '0;
  endfunction

  // rst_n is asserted asynchronously, so the sample outputs must be zero
  // before the next clk edge, also where a marked sample was on them
  // (interface: "Samples" and "Where requests meet")
  task automatic reset_under_marker(input int c);
    int cycles = 0;
    do begin
      @(posedge clk);
      #1.2;
      cycles++;
    end while (!(out_valid[c] === 1'b1 && out_frame[c] === 1'b1) && cycles < 2000);
    require(cycles < 2000, $sformatf("bench: no marked sample on chain %0d", c));
    rst_n = 0;
    #0.5;
    if (!outputs_zero())
      fail($sformatf("outputs valid %b frame %b after rst_n fell under a marked sample of chain %0d, before the next clk edge",
                     out_valid, out_frame, c));
    for (int k = 0; k <= reset_cycles(); k++) begin
      @(posedge clk);
      #0.5;
      if (!outputs_zero())
        fail($sformatf("outputs valid %b frame %b at clk edge %0d of a core reset", out_valid, out_frame, k + 1));
    end
    #0.3;
    rst_n = 1;
  endtask

  task automatic require_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    require((status & mask) === value, $sformatf("STATUS %h after %s, expected %h in the bits %h",
                                                 status, what, value, mask));
  endtask

  // One request, with rst_n falling a given number of clk edges after
  // reg_req rises. Outcome: 0 failed, 1 failed before any reg_clk edge saw
  // it, 2 served before the reset while cut, 3 finished before the reset.
  task automatic cut_request(input int kind, input int delay, output int outcome);
    logic [31:0] data = test_rand();
    logic [31:0] value;
    int unsigned id;
    logic [7:0] addr;
    bit write = 1;

    case (kind)
      0: begin
        addr = ADDR_CONTROL;
        data = 32'h1;
      end
      1: addr = ADDR_COEF_DATA;
      2: begin
        addr = 8'h52;
        data[13:0] = 14'(test_range(1, 16383));
      end
      3: begin
        addr = ADDR_COEF_ADDR;
        data[6:0] = 7'(test_range(1, 127));
      end
      4: begin
        write = 0;
        addr = ADDR_COEF_DATA;
      end
      5: begin
        write = 0;
        addr = ADDR_STATUS;
      end
      default: begin
        addr = ADDR_STATUS;
        data = 32'h0001_3000;
      end
    endcase

    clear_reset_seen();
    id = post_request(write, addr, data);
    wait (raised >= id);
    repeat (delay + 1) @(posedge clk);
    #0.8;
    rst_n = 0;
    wait_clk(test_range(reset_cycles(), reset_cycles() + 3));
    #0.8;
    rst_n = 1;
    wait_request(id);
    if (completed_failed)
      outcome = completed_unseen;
    else if (completed_cut)
      outcome = 2;
    else
      outcome = 3;

    // Nothing of the access survives the reset
    read_register(ADDR_COEF_ADDR, value);
    require(value == 0, $sformatf("COEF_ADDR %h after a cut access to %h (delay %0d, outcome %0d)", value, addr,
                                  delay, outcome));
    read_register(ADDR_STATUS, value);
    require(value == 32'h0001_0000, $sformatf("STATUS %h after a cut access to %h (delay %0d, outcome %0d)", value,
                                              addr, delay, outcome));
    read_register(8'h52, value);
    require(value == 0, $sformatf("threshold at 52 reads %h after a cut access to %h (delay %0d, outcome %0d)",
                                  value, addr, delay, outcome));
  endtask

  // Every partition of chain c has samples of at least 1024 in I and Q in
  // the taps that the next sample's memory taps read
  function automatic bit taps_filled(input int c);
    for (int p = 2 * c; p < 2 * c + 2; p++)
      for (int m = 0; m < depth - 1; m++)
        if (magnitude(history_x[p][m].i) < 1024 || magnitude(history_x[p][m].q) < 1024)
          return 0;
    return 1;
  endfunction

  // Load and arm chain c with no valid sample on it, then let its traffic
  // run with the marker on the first valid sample, which takes the swap
  task automatic swap_on_first_sample(input int c);
    int swaps = swap_count[c];
    longint taken = taken_count[c];
    int cycles = 0;

    program_random_thresholds(c);
    load_regions(c, COEF_NORMAL);
    control_write(32'(1) << c);
    require(taken_count[c] == taken, $sformatf("bench: chain %0d took %0d samples while it was loaded",
                                               c, taken_count[c] - taken));
    frame_request[c] = 1;
    traffic[c] = TRAFFIC_PERIODIC;
    while (frame_request[c] && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    require(!frame_request[c], $sformatf("bench: no valid sample on chain %0d took the marker", c));
    require(taken_count[c] == taken + 1,
            $sformatf("bench: %0d samples of chain %0d before the one with the marker", taken_count[c] - taken - 1, c));
    wait_clk(LATENCY + 4);
    require(swap_count[c] == swaps + 1, $sformatf("bench: chain %0d did not swap on its first sample", c));
  endtask

  // The taps after a core reset (interface, "Samples"). Traffic stops with
  // large samples in the taps, rst_n pulses, and each chain is loaded and
  // swapped with no valid sample before the one that carries the marker.
  // That sample's outputs must come from taps that the reset cleared; stale
  // taps would add the last sample before the reset through memory tap 1.
  task automatic history_after_reset();
    int errors;
    int cycles = 0;
    bit [1:0] stopped = 2'b00;

    traffic[0] = TRAFFIC_PERIODIC;
    traffic[1] = TRAFFIC_PERIODIC;
    data_profile = DATA_EXTREME;
    while (stopped != 2'b11 && cycles < 2000) begin
      @(posedge clk);
      #1.5;
      cycles++;
      for (int c = 0; c < 2; c++)
        if (!stopped[c] && taps_filled(c)) begin
          traffic[c] = TRAFFIC_OFF;
          stopped[c] = 1;
        end
    end
    data_profile = DATA_NORMAL;
    require(stopped == 2'b11, "bench: no large samples in the taps before the core reset");
    wait_clk(LATENCY + 4);
    pulse_core_reset(reset_cycles());
    wait_clk(4);
    clear_reset_seen();
    errors = error_count;
    swap_on_first_sample(0);
    swap_on_first_sample(1);
    wait_clk(100);
    require(error_count == errors, "outputs after a core reset differ from taps that the reset cleared");
  endtask

  task automatic test_core_reset();
    int unsigned id;
    int unsigned clear_id;
    int unsigned read_id;
    logic [31:0] data;
    int outcome;
    int outcomes [4] = '{0, 0, 0, 0};
    int swaps;
    logic [7:0] addr;
    bit failed;
    int short_outcomes [2][2] = '{'{0, 0}, '{0, 0}};
    string kind_name;

    set_traffic(TRAFFIC_PERIODIC);
    frames_random = 1;
    start_up();
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);
    wait_clk(200);

    // An arm of chain 0 outstanding when rst_n falls
    program_small_thresholds(0);
    load_regions(0, COEF_NORMAL);
    control_busy[0] = 1;
    id = post_request(1, ADDR_CONTROL, 32'h1);
    wait (raised >= id);
    wait_reg(test_range(1, 2));
    #3;
    require(completed < id, "bench: arm finished before the core reset");
    pulse_core_reset(reset_cycles());
    control_busy[0] = 0;
    wait_request(id);
    require(completed_failed, "arm outstanding at the core reset did not end as failed");
    require_status(32'h0001_0101, 32'h0001_0000, "an arm cut off by the core reset");
    swaps = swap_count[0];
    expect_zero_frames(0, 4);
    require(swap_count[0] == swaps, "bench: chain 0 swapped after the core reset");
    require_status(32'h0001_0303, 32'h0001_0000, "frame markers that follow a cut arm");

    // A coefficient write waits for a gap on chain 0 when rst_n falls,
    // with chain 1 armed and its error bit set
    clear_reset_seen();
    program_small_thresholds(0);
    control_write(32'h2);
    write_threshold(1, 0, 3, 14'd1234);
    check_register(ADDR_STATUS);
    set_coef_addr(1, 5, 2);
    hold_chain(0);
    data = test_rand();
    id = post_request(1, ADDR_COEF_DATA, data);
    while (raised < id)
      @(posedge reg_clk);
    wait_reg(2);
    #10;
    require(completed < id, "bench: coefficient write finished while chain 0 had no gap");
    pulse_core_reset(12);
    release_hold(0);
    wait_request(id);
    require(completed_failed, "coefficient write waiting at the core reset did not end as failed");
    read_register(ADDR_COEF_ADDR, data);
    require(data == 0, $sformatf("COEF_ADDR reads %h after a coefficient write cut by the core reset", data));
    check_register(ADDR_STATUS);
    verify_thresholds(0);
    check_register(8'h46);
    check_register(8'h53);
    wait_clk(100);

    // The reset swept over the life of one request of each kind
    unknown_reads_ok = 1;
    for (int kind = 0; kind < 7; kind++)
      for (int delay = 0; delay <= 16; delay++) begin
        cut_request(kind, kind == 1 || kind == 4 ? 2 * delay : delay, outcome);
        outcomes[outcome]++;
      end
    unknown_reads_ok = 0;
    $display("NOTE core reset sweep: %0d failed, %0d of them before any reg_clk edge saw the request, %0d served before the reset, %0d finished before it",
             outcomes[0] + outcomes[1], outcomes[1], outcomes[2], outcomes[3]);
    require(outcomes[0] > 0 && outcomes[1] > 0 && outcomes[3] > 0,
            "bench: the sweep missed a part of the request's life");

    // Requests raised while the core is held in reset wait for it. The
    // write fails on the reset-seen bit, the STATUS write and the read are
    // served.
    clear_reset_seen();
    @(posedge clk);
    #0.8;
    rst_n = 0;
    wait_clk(6);
    data = test_rand();
    data[13:0] = 14'd4321;
    id = post_request(1, 8'h43, data);
    clear_id = post_request(1, ADDR_STATUS, 32'h0001_0000);
    read_id = post_request(0, ADDR_COEF_ADDR, test_rand());
    wait (raised >= id);
    wait_clk(24);
    require(completed < id, "a request finished while the core was in reset");
    #0.8;
    rst_n = 1;
    wait_request(id);
    require(completed_failed, "a threshold write raised during the core reset was performed");
    wait_request(clear_id);
    require(!completed_failed, "a STATUS write raised during the core reset ended as failed");
    wait_request(read_id);
    require(!completed_failed, "a read raised during the core reset ended as failed");
    check_register(8'h43);
    check_register(ADDR_STATUS);

    // A request raised while the core is in reset, with the core leaving
    // reset at each of the eight clk edges in a 60 ns period of both clocks.
    // The write is refused on the reset-seen bit, the read is served.
    for (int phase = 0; phase < 8; phase++)
      for (int kind = 0; kind < 2; kind++) begin
        wait_reg(2);
        @(posedge clk);
        #0.8;
        rst_n = 0;
        wait_reg(4);
        data = test_rand();
        data[13:0] = 14'(test_range(1, 16383));
        if (kind)
          id = post_request(0, ADDR_COEF_ADDR, test_rand());
        else
          id = post_request(1, 8'h25, data);
        wait (raised >= id);
        while (reg_rises % 3 != 0)
          @(posedge reg_clk);
        repeat (phase + 1) @(posedge clk);
        #0.8;
        rst_n = 1;
        wait_request(id);
        require(completed_failed == !kind,
                $sformatf("%s raised during the core reset %s (phase %0d)", kind ? "read" : "threshold write",
                          completed_failed ? "ended as failed" : "was performed", phase));
      end
    check_register(8'h25);

    // Requests in the first reg_clk cycle after core resets of the minimum
    // width and one clk cycle more, at several phases of reg_clk. Reads and
    // STATUS writes are served, a threshold write is refused on the
    // reset-seen bit.
    for (int width = reset_cycles(); width <= reset_cycles() + 1; width++)
      for (int phase = 0; phase < 8; phase++)
        for (int kind = 0; kind < 3; kind++) begin
          wait_reg(4);
          repeat (phase) @(posedge clk);
          pulse_core_reset(width);
          data = test_rand();
          case (kind)
            0: begin
              kind_name = "read";
              id = post_request(0, phase % 2 ? ADDR_STATUS : ADDR_COEF_ADDR, data);
            end
            1: begin
              kind_name = "threshold write";
              data[13:0] = 14'(test_range(1, 16383));
              id = post_request(1, 8'h22, data);
            end
            default: begin
              kind_name = "STATUS write";
              id = post_request(1, ADDR_STATUS, 32'h0001_0000);
            end
          endcase
          wait_request(id);
          require(completed_failed == (kind == 1),
                  $sformatf("%s just after a core reset of %0d clk cycles %s (phase %0d)", kind_name, width,
                            completed_failed ? "ended as failed" : "was performed", phase));
          if (kind == 1)
            check_register(8'h22);
          else if (kind == 2)
            check_register(ADDR_STATUS);
        end

    // Writes pass again once the bit is clear
    write_threshold(0, 0, 2, 14'd777);
    check_register(8'h22);
    set_coef_addr(3, 64, 1);
    check_register(ADDR_COEF_ADDR);

    // Core resets of 1 and 2 clk cycles. A read raised in the first reg_clk
    // cycle after the pin rises can be taken before the register side sees
    // the reset, and then fails. A COEF_DATA read advances COEF_ADDR, which
    // shows whether it was performed not at all, once or twice.
    short_reset_allowed = 1;
    unknown_reads_ok = 1;
    for (int width = 1; width <= 2; width++)
      for (int phase = 0; phase < 8; phase++)
        for (int kind = 0; kind < 2; kind++) begin
          addr = kind ? ADDR_COEF_DATA : ADDR_COEF_ADDR;
          wait_reg(4);
          repeat (phase) @(posedge clk);
          pulse_core_reset(width);
          failure_allowed = 1;
          id = post_request(0, addr, test_rand());
          wait_request(id);
          failure_allowed = 0;
          failed = completed_failed;
          short_outcomes[width - 1][failed]++;
          read_register(ADDR_COEF_ADDR, data);
          require(data == (kind && !failed ? 32'h100 : 32'h0),
                  $sformatf("COEF_ADDR reads %h after a read of %h that %s, core reset of %0d clk cycle%s (phase %0d)",
                            data, addr, failed ? "failed" : "was served", width,
                            width > 1 ? string'("s") : string'(""), phase));
        end
    short_reset_allowed = 0;
    unknown_reads_ok = 0;
    for (int width = 1; width <= 2; width++)
      $display("NOTE reads after a core reset of %0d clk cycle%s: %0d failed, %0d served", width,
               width > 1 ? string'("s") : string'(""), short_outcomes[width - 1][1], short_outcomes[width - 1][0]);
    clear_reset_seen();

    require(held_taken_count[0] >= 24, $sformatf("bench: only %0d refused writes held until the core left reset",
                                                 held_taken_count[0]));

    // Data returns only after a new load and swap, chain 1 stays at zero
    wait_clk(100);
    bring_up(0, COEF_NORMAL);
    wait_clk(400);

    // Core reset with a marked sample on the outputs
    reset_under_marker(0);
    clear_reset_seen();

    history_after_reset();
    drain();
  endtask

  // Shadow thresholds and regions of both chains
  task automatic verify_configuration();
    for (int c = 0; c < 2; c++) begin
      verify_thresholds(c);
      verify_regions(c);
    end
    check_register(ADDR_STATUS);
  endtask

  // A threshold write that reg_rst_n cuts a given time after the edge that
  // takes it. The core may or may not perform it, and then with the value
  // as sent. A second write to the same threshold waits across the release
  // and is refused on the reset-seen bit.
  task automatic cut_register_write(input int delay_ns, input real release_ns, output bit performed);
    int j = test_range(0, 14);
    bit shadow = !bank_pointer[0];
    envelope_t old_value = thresholds[0][shadow][0][j];
    envelope_t new_value = old_value ^ envelope_t'(test_range(1, 16383));
    logic [31:0] data = test_rand();
    logic [31:0] value;
    int unsigned id;

    data[13:0] = new_value;
    clear_reset_seen();
    id = post_request(1, 8'(8'h20 + j), data);
    wait (raised >= id);
    @(posedge reg_clk);
    #(delay_ns);
    reg_rst_n = 0;
    wait_request(id);
    require(completed_aborted, $sformatf("bench: threshold write finished before reg_rst_n at %0d ns", delay_ns));
    wait_reg(2);
    id = post_request(1, 8'(8'h20 + j), ~data);
    #(release_ns);
    reg_rst_n = 1;
    wait_request(id);
    require(completed_failed, $sformatf("threshold write just after reg_rst_n was performed (cut at %0d ns)",
                                        delay_ns));
    read_unchecked(8'(8'h20 + j), value);
    performed = value === {18'b0, new_value};
    if (performed)
      thresholds[0][shadow][0][j] = new_value;
    else
      require(value === {18'b0, old_value},
              $sformatf("threshold %0d reads %h after a write of %h cut by reg_rst_n at %0d ns, before %h",
                        j, value, new_value, delay_ns, old_value));
  endtask

  task automatic program_small_thresholds(input int c);
    program_thresholds(c, test_range(0, 14), 1, test_range(0, 6), 1);
  endtask

  task automatic test_reg_reset();
    int unsigned id;
    int p;
    int region_index;
    int index;
    logic [31:0] data;
    bit performed;
    int performed_count = 0;

    set_traffic(TRAFFIC_PERIODIC);
    frames_random = 1;
    start_up();
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);
    program_small_thresholds(0);
    load_regions(0, COEF_NORMAL);
    program_small_thresholds(1);
    load_regions(1, COEF_NORMAL);
    wait_clk(100);

    // A write to a loaded shadow coefficient waits for a gap on chain 1
    p = test_range(2, 3);
    region_index = region_list[1][!bank_pointer[1]][test_range(0, region_count[1][!bank_pointer[1]] - 1)];
    index = test_range(0, coef_count - 1);
    set_coef_addr(p, region_index, index);
    hold_chain(1);
    data = ~{8'b0, coef_mirror[p][!bank_pointer[1]][region_index][index]};
    id = post_request(1, ADDR_COEF_DATA, data);
    while (raised < id)
      @(posedge reg_clk);
    wait_reg(2);
    #10;
    require(completed < id, "bench: coefficient write finished while chain 1 had no gap");
    reg_rst_n = 0;
    wait_request(id);
    require(completed_aborted, "bench: request was not abandoned at the register reset");
    wait_reg(3);

    // An access in the first reg_clk cycle after the reset: the address
    // has not moved, and the old coefficient is still there
    id = post_request(0, ADDR_COEF_ADDR, 0);
    #0.8;
    reg_rst_n = 1;
    wait_request(id);
    check_register(ADDR_COEF_DATA);
    release_hold(1);
    clear_reset_seen();
    verify_configuration();

    // Register writes cut at several points of their way into the core
    for (int delay_ns = 3; delay_ns <= 53; delay_ns += 10) begin
      cut_register_write(delay_ns, 0.8 + 0.33 * delay_ns, performed);
      performed_count += performed;
    end
    $display("NOTE %0d of 6 threshold writes cut by reg_rst_n were performed", performed_count);
    clear_reset_seen();
    verify_configuration();
    arm_and_swap(1);
    wait_clk(300);

    // Reset with the port idle
    wait_reg(1);
    #7;
    reg_rst_n = 0;
    wait_reg(4);
    #0.8;
    reg_rst_n = 1;
    check_register(ADDR_STATUS);
    clear_reset_seen();
    verify_thresholds(0);

    // A request raised in the first reg_clk cycle after the reset, with the
    // pin released at eight points of the cycle. The write is refused on the
    // reset-seen bit, the read is served.
    for (int phase = 0; phase < 8; phase++)
      for (int kind = 0; kind < 2; kind++) begin
        wait_reg(2);
        #3;
        reg_rst_n = 0;
        wait_reg(2);
        data = test_rand();
        data[13:0] = 14'(test_range(1, 16383));
        if (kind)
          id = post_request(0, ADDR_STATUS, test_rand());
        else
          id = post_request(1, 8'h36, data);
        #(0.8 + 2.4 * phase);
        reg_rst_n = 1;
        wait_request(id);
        require(completed_failed == !kind,
                $sformatf("%s just after reg_rst_n %s (phase %0d)", kind ? "read" : "threshold write",
                          completed_failed ? "ended as failed" : "was performed", phase));
      end
    check_register(8'h36);
    clear_reset_seen();

    // A read-back waiting for a gap is dropped too, so the address stays
    set_coef_addr(0, 77, 4);
    hold_chain(0);
    id = post_request(0, ADDR_COEF_DATA, test_rand());
    while (raised < id)
      @(posedge reg_clk);
    wait_reg(2);
    #10;
    require(completed < id, "bench: coefficient read finished while chain 0 had no gap");
    reg_rst_n = 0;
    wait_request(id);
    require(completed_aborted, "bench: read was not abandoned at the register reset");
    wait_reg(2);
    #0.8;
    reg_rst_n = 1;
    check_register(ADDR_COEF_ADDR);
    release_hold(0);
    require(held_taken_count[1] >= 14, $sformatf("bench: only %0d refused writes held until reg_rst_n rose",
                                                 held_taken_count[1]));
    wait_clk(200);
    drain();
  endtask

  task automatic test_armed_write();
    logic [31:0] data;

    set_traffic(TRAFFIC_RANDOM);
    frames_random = 1;
    start_up();
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);

    // Band select of threshold writes, in bank 0 of both chains
    check_threshold_bands(0);
    check_threshold_bands(1);

    program_random_thresholds(0);
    load_regions(0, COEF_NORMAL);

    // Writes to an armed chain are refused and flag an error
    control_write(32'h1);
    check_register(ADDR_STATUS);
    set_coef_addr(1, region_list[0][!bank_pointer[0]][0], 2);
    write_coef(coef_t'(test_rand()));
    check_register(ADDR_COEF_ADDR);
    check_register(ADDR_STATUS);
    write_threshold(0, 0, test_range(0, 14), envelope_t'(test_rand()));
    write_threshold(0, 1, test_range(0, 6), envelope_t'(test_rand()));
    check_register(ADDR_STATUS);
    check_register(ADDR_COEF_DATA);
    check_register(ADDR_COEF_ADDR);
    verify_thresholds(0);

    // The other chain is still open
    set_coef_addr(2, region_list[1][!bank_pointer[1]][0], 0);
    write_coef(coef_t'(test_rand()));
    write_threshold(1, 1, 3, envelope_t'(test_rand()));
    check_register(ADDR_STATUS);

    // Error bits clear by writing 1, other bits ignore writes
    write_register(ADDR_STATUS, 32'h0000_2333);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h0000_1000);
    check_register(ADDR_STATUS);

    // Disarm, and disarm winning over arm
    control_write(32'h10);
    check_register(ADDR_STATUS);
    control_write(32'h11);
    check_register(ADDR_STATUS);
    control_write(32'h1);
    control_write(32'h11);
    check_register(ADDR_STATUS);
    control_write(32'h3);
    control_write(32'h21);
    check_register(ADDR_STATUS);
    write_threshold(1, 0, 0, envelope_t'(test_rand()));
    write_threshold(0, 0, 0, envelope_t'(test_rand()));
    check_register(ADDR_STATUS);
    control_write(32'h30);
    write_register(ADDR_STATUS, 32'h0000_3000);
    check_register(ADDR_STATUS);

    // The refused writes left the shadow bank as loaded
    control_write(32'h1);
    set_coef_addr(0, region_list[0][!bank_pointer[0]][0], 0);
    write_coef(coef_t'(test_rand()));
    check_register(ADDR_STATUS);
    request_frame(0);
    wait_clk(12);
    check_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h0000_1000);
    check_register(ADDR_STATUS);
    wait_clk(500);
    drain();
  endtask

  task automatic test_saturation();
    coef_t value;

    set_traffic(TRAFFIC_RANDOM);
    data_profile = DATA_EXTREME;
    frames_random = 1;
    start_up();

    // Regions 0, 1, 8 and 9: small samples on both bands reach region 0
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 15; j++)
        write_threshold(c, 0, j, j == 4 ? 14'd1500 : 14'(test_range(UNREACHED_MIN, 16383)));
      for (int j = 0; j < 7; j++)
        write_threshold(c, 1, j, j == 2 ? 14'd2500 : 14'(test_range(UNREACHED_MIN, 16383)));
      region_list[c][1][0] = 0;
      region_list[c][1][1] = 1;
      region_list[c][1][2] = 8;
      region_list[c][1][3] = 9;
      region_count[c][1] = 4;
      load_regions(c, COEF_LARGE);
    end

    // Rounding at small gains in region 0: tap 0 gain of one half
    for (int p = 0; p < 4; p++) begin
      set_coef_addr(p, 0, 0);
      write_coef('{i: 12'sd256, q: 12'sd0});
      for (int index = 1; index < coef_count; index++) begin
        value = '0;
        if (index == 3) begin
          value.i = 12'(test_range(-64, 64));
          value.q = 12'(test_range(-64, 64));
        end
        write_coef(value);
      end
    end

    // The worked example lives in region 8 of partition 0
    set_coef_addr(0, 8, 0);
    write_coef('{i: 12'sd2047, q: 12'sd0});
    for (int index = 1; index < coef_count; index++)
      write_coef('0);

    arm_and_swap(0);
    arm_and_swap(1);
    inject_example = 1;
    wait_clk(3000);
    inject_example = 0;
    drain();
    require(saturation_seen[0] && saturation_seen[1] && saturation_seen[2] && saturation_seen[3],
            $sformatf("saturation not reached on every rail (I+ %b, I- %b, Q+ %b, Q- %b)",
                      saturation_seen[0], saturation_seen[1], saturation_seen[2], saturation_seen[3]));
    require(example_checked > 0, "bench: worked example never reached the output");
  endtask

  // Chain 0 leaves its gap in slot 0 of 16 and chain 1 in slot 8, so that
  // no cycle has both chains idle
  task automatic test_offset_gaps();
    int p;
    int c;
    int index;
    int region_index;

    set_traffic(TRAFFIC_PERIODIC);
    gap_position[0] = 0;
    gap_position[1] = 8;
    frames_random = 1;
    start_up();
    idle_watch = 1;
    ack_bounds = 1;
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);

    // Writes and read-backs in the shadow banks of all four partitions
    for (c = 0; c < 2; c++) begin
      program_small_thresholds(c);
      load_regions(c, COEF_NORMAL);
    end
    for (c = 0; c < 2; c++) begin
      verify_regions(c);
      check_register(ADDR_ID);
      verify_thresholds(c);
      check_register(ADDR_STATUS);
    end

    // Single coefficient accesses in turn over the partitions
    for (int k = 0; k < 48; k++) begin
      p = k % 4;
      c = p / 2;
      region_index = region_list[c][!bank_pointer[c]][test_range(0, region_count[c][!bank_pointer[c]] - 1)];
      index = test_range(0, coef_count - 1);
      set_coef_addr(p, region_index, index);
      if (k % 8 < 4)
        write_coef(random_coef(index, COEF_NORMAL));
      else
        check_register(ADDR_COEF_DATA);
      check_register(ADDR_COEF_ADDR);
      check_register(8'(8'h20 + c * 8'h20 + test_range(0, 1) * 8'h10 + test_range(0, 6)));
    end
    verify_regions(0);
    verify_regions(1);
    arm_and_swap(0);
    arm_and_swap(1);
    wait_clk(300);
    idle_watch = 0;
    ack_bounds = 0;

    require(both_idle_count == 0, $sformatf("both chains idle in %0d cycles", both_idle_count));
    require(gap_count[0] > 0 && gap_count[1] > 0, "bench: a chain left no gap");
    require(ack_count[0] > 0 && ack_count[1] > 0, "bench: no access timed");
    $display("NOTE timed %0d register and %0d coefficient accesses, %0d and %0d gaps",
             ack_count[0], ack_count[1], gap_count[0], gap_count[1]);
    $display("FIGURE register_ack_cycles_max %0d", ack_edges_max[0]);
    $display("FIGURE coefficient_ack_cycles_max %0d", ack_edges_max[1]);
    drain();
  endtask

  // The active set of a chain, written again into its shadow bank with one
  // coefficient replaced
  task automatic copy_active_set(input int c, input int p, input int region_index, input int index,
                                 input coef_t value);
    bit active = bank_pointer[c];
    bit shadow = !active;
    int target;

    for (int j = 0; j < 15; j++)
      write_threshold(c, 0, j, thresholds[c][active][0][j]);
    for (int j = 0; j < 7; j++)
      write_threshold(c, 1, j, thresholds[c][active][1][j]);
    for (int band = 0; band < 2; band++) begin
      witness_count[c][shadow][band] = witness_count[c][active][band];
      active_count[c][shadow][band] = active_count[c][active][band];
      for (int k = 0; k < 15; k++) begin
        witness[c][shadow][band][k] = witness[c][active][band][k];
        active_slot[c][shadow][band][k] = active_slot[c][active][band][k];
      end
    end
    region_count[c][shadow] = region_count[c][active];
    for (int k = 0; k < 128; k++)
      region_list[c][shadow][k] = region_list[c][active][k];

    for (int q = 2 * c; q < 2 * c + 2; q++)
      for (int k = 0; k < region_count[c][shadow]; k++) begin
        target = region_list[c][shadow][k];
        set_coef_addr(q, target, 0);
        for (int i = 0; i < coef_count; i++)
          write_coef(q == p && target == region_index && i == index ? value : coef_mirror[q][active][target][i]);
      end
  endtask

  // One race of a disarm against the marker that takes an armed swap.
  // Markers start a given number of clk edges after the disarm is posted.
  task automatic race_disarm(input int c, input int delay, output bit swapped);
    bit armed_bank = bank_pointer[c];
    bit shadow = !armed_bank;
    int p;
    int region_index;
    int unsigned id;
    coef_t right;
    coef_t intended [2][128][8];
    envelope_t intended_thresholds [2][15];
    logic [31:0] status;
    longint hits;
    int cycles;

    // A new set in the shadow bank with one wrong coefficient
    program_thresholds(c, test_range(0, 14), 1, test_range(0, 7), 0);
    load_regions(c, COEF_NORMAL);
    p = 2 * c + test_range(0, 1);
    region_index = region_list[c][shadow][0];
    do
      right = random_coef(0, COEF_NORMAL);
    while (right == coef_mirror[p][shadow][region_index][0]);
    for (int q = 0; q < 2; q++)
      for (int k = 0; k < region_count[c][shadow]; k++)
        for (int i = 0; i < coef_count; i++)
          intended[q][region_list[c][shadow][k]][i] = coef_mirror[2 * c + q][shadow][region_list[c][shadow][k]][i];
    intended[p % 2][region_index][0] = right;
    intended_thresholds = thresholds[c][shadow];
    control_write(32'(1) << c);

    // Disarm against markers on every sample
    storm_new[c] = 0;
    storm_samples[c] = 0;
    storm_old_matches[c] = 0;
    storm_new_matches[c] = 0;
    storm_distinct[c] = 0;
    storm_switch_index[c] = -1;
    @(posedge reg_clk);
    #2;
    id = post_request(1, ADDR_CONTROL, 32'h10 << c);
    wait_clk(delay);
    #0.5;
    storm[c] = 1;
    wait_request(id);

    // STATUS alone tells which won
    read_unchecked(ADDR_STATUS, status);
    swapped = status[4 + c] !== armed_bank;
    @(posedge clk);
    #0.5;
    storm[c] = 0;
    if (swapped)
      take_swap(c);
    wait_clk(LATENCY + 4);
    check_register(ADDR_STATUS);

    // The outputs agree with STATUS on every marked sample
    require(storm_samples[c] > 0 && storm_distinct[c] > 0,
            $sformatf("bench: %0d marked samples, %0d of them tell the sets apart", storm_samples[c],
                      storm_distinct[c]));
    if (swapped)
      require(storm_new_matches[c] == storm_samples[c],
              $sformatf("chain %0d: STATUS shows the swap taken, but only %0d of %0d marked samples carry the new set",
                        c, storm_new_matches[c], storm_samples[c]));
    else
      require(storm_old_matches[c] == storm_samples[c] && !storm_new[c],
              $sformatf("chain %0d: STATUS shows the disarm won, but %0d of %0d marked samples carry the old set (switch at %0d)",
                        c, storm_old_matches[c], storm_samples[c], storm_switch_index[c]));
    $display("NOTE disarm race, markers %0d clk edges after the request: %s, %0d marked samples, switch at sample %0d",
             delay, swapped ? "swap taken" : "disarm won", storm_samples[c], storm_switch_index[c]);

    // Correct the set where it now lies and arm it again
    if (swapped)
      copy_active_set(c, p, region_index, 0, right);
    else begin
      set_coef_addr(p, region_index, 0);
      write_coef(right);
    end
    arm_and_swap(c);
    require(bank_pointer[c] == shadow ^ swapped, "bench: the corrected set is not in the expected bank");
    require(thresholds[c][bank_pointer[c]] == intended_thresholds, "bench: live thresholds differ from the corrected set");
    for (int q = 0; q < 2; q++)
      for (int k = 0; k < region_count[c][bank_pointer[c]]; k++)
        for (int i = 0; i < coef_count; i++)
          require(coef_mirror[2 * c + q][bank_pointer[c]][region_list[c][bank_pointer[c]][k]][i] ==
                  intended[q][region_list[c][bank_pointer[c]][k]][i],
                  "bench: live coefficients differ from the corrected set");

    // Samples in the corrected region pass the output check
    watch_region[c] = region_index;
    hits = watch_hits[c];
    cycles = 0;
    while (watch_hits[c] < hits + 8 && cycles < 3000) begin
      @(posedge clk);
      cycles++;
    end
    wait_clk(LATENCY + 2);
    watch_region[c] = -1;
    require(watch_hits[c] >= hits + 8, $sformatf("bench: only %0d samples reached region %0d of the corrected set",
                                                 watch_hits[c] - hits, region_index));
  endtask

  task automatic test_disarm_race();
    bit swapped;
    int outcomes [2] = '{0, 0};

    set_traffic(TRAFFIC_RANDOM);
    valid_percent = 90;
    frames_random = 1;
    start_up();
    for (int c = 0; c < 2; c++) begin
      program_small_thresholds(c);
      load_regions(c, COEF_NORMAL);
      arm_and_swap(c);
    end

    for (int delay = 0; delay <= 9; delay++) begin
      race_disarm(0, delay, swapped);
      outcomes[swapped]++;
      wait_clk(test_range(20, 60));
    end
    $display("NOTE disarm race: swap taken %0d times, disarm won %0d times", outcomes[1], outcomes[0]);
    require(outcomes[0] > 0 && outcomes[1] > 0, "bench: the disarm race did not end both ways");
    wait_clk(200);
    drain();
  endtask

  // Absent coefficient indices

  function automatic int unsigned post_unchecked_write(input logic [7:0] addr, input logic [31:0] data);
    pending.push_back('{raw: 1'b1, write: 1'b1, addr: addr, data: data});
    issued++;
    return issued;
  endfunction

  function automatic int unsigned post_unchecked_read(input logic [7:0] addr);
    pending.push_back('{raw: 1'b1, write: 1'b0, addr: addr, data: test_rand()});
    issued++;
    return issued;
  endfunction

  function automatic logic [31:0] error_bit(input int c);
    return 32'h0000_1000 << c;
  endfunction

  // COEF_ADDR one step on from an address, by the model's rule
  function automatic bit one_step(input logic [13:0] from, input logic [13:0] to);
    logic [13:0] saved = coef_addr;
    bit result;

    coef_addr = from;
    advance_coef_addr();
    result = to === coef_addr;
    coef_addr = saved;
    return result;
  endfunction

  function automatic bit region_reached(input int c, input int region_index);
    for (int bank = 0; bank < 2; bank++)
      for (int k = 0; k < region_count[c][bank]; k++)
        if (region_list[c][bank][k] == region_index)
          return 1;
    return 0;
  endfunction

  // The last coefficient of a region and the first of the next, either side
  // of the absent indices, read back from the shadow bank
  task automatic check_neighbours(input int p, input int region_index, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;

    set_coef_addr(p, region_index, coef_count - 1);
    for (int k = 0; k < 2; k++) begin
      read_unchecked(ADDR_COEF_DATA, data);
      model_access(0, ADDR_COEF_DATA, '0, expected, known);
      require(known, $sformatf("bench: neighbour %0d of region %0d in partition %0d was never loaded", k,
                               region_index, p));
      if (known && data !== expected)
        fail($sformatf("coefficient %0d of region %0d in partition %0d reads %h after %s, expected %h",
                       k ? 0 : coef_count - 1, k ? region_index + 1 : region_index, p, data, what, expected));
    end
  endtask

  // A write to an absent index, then a read of the same address
  task automatic absent_write(input int p, input int region_index, input int index);
    int c = p / 2;
    logic [31:0] data;
    logic [31:0] after_write;
    logic [31:0] after_read;

    write_register(ADDR_STATUS, STATUS_ERROR);
    set_coef_addr(p, region_index, index);
    write_register(ADDR_COEF_DATA, test_rand());
    require(!completed_failed && completed_rdata === '0,
            $sformatf("write to absent index %0d of partition %0d acknowledged with reg_rdata %h", index, p,
                      completed_rdata));
    require_status(STATUS_ERROR, error_bit(c),
                   $sformatf("a write to absent index %0d of partition %0d", index, p));
    read_register(ADDR_COEF_ADDR, after_write);

    write_register(ADDR_STATUS, STATUS_ERROR);
    set_coef_addr(p, region_index, index);
    read_register(ADDR_COEF_DATA, data);
    require(data === '0, $sformatf("read of absent index %0d of partition %0d gives %h", index, p, data));
    require_status(STATUS_ERROR, '0, $sformatf("a read of absent index %0d of partition %0d", index, p));
    read_register(ADDR_COEF_ADDR, after_read);
    require(after_write === after_read,
            $sformatf("COEF_ADDR %h after a write to absent index %0d of partition %0d, but %h after a read",
                      after_write, index, p, after_read));
  endtask

  // An absent-index write that reg_rst_n cuts a given number of reg_clk and
  // then clk edges after reg_req rises, and one access raised in the first
  // reg_clk cycle after the pin rises again. Held access: 0 a STATUS read,
  // 1 a COEF_ADDR read, 2 a COEF_DATA write. With no_gap the chain leaves
  // no gap from before the write until well after the reset. Outcome: 0
  // dropped, 1 performed, 2 acknowledged before the reset.
  task automatic cut_absent_write(input int p, input int region_index, input int reg_edges, input int clk_edges,
                                  input int held, input bit no_gap, output int outcome);
    int c = p / 2;
    int index = test_range(coef_count, 7);
    logic [13:0] first_address = coef_addr_of(p, region_index, index);
    logic [31:0] held_rdata;
    logic [31:0] status;
    logic [31:0] address;
    int unsigned id;
    bit cut;
    bit held_failed;
    bit flagged;
    bit stepped;
    string what;

    write_register(ADDR_STATUS, 32'h0001_3000);
    set_coef_addr(p, region_index, index);

    if (no_gap)
      hold_chain(c);
    id = post_unchecked_write(ADDR_COEF_DATA, test_rand());
    wait (raised >= id);
    wait_reg(reg_edges);
    wait_clk(clk_edges);
    #0.8;
    reg_rst_n = 0;
    wait_request(id);
    cut = completed_aborted;
    if (no_gap)
      release_hold(c);

    // Raised in the first cycle after the release, at one of eight phases
    wait_reg(2);
    case (held)
      0: id = post_unchecked_read(ADDR_STATUS);
      1: id = post_unchecked_read(ADDR_COEF_ADDR);
      default: id = post_request(1, ADDR_COEF_DATA, test_rand());
    endcase
    #(0.8 + 2.4 * ((reg_edges + clk_edges) % 8));
    reg_rst_n = 1;
    wait_request(id);
    held_rdata = completed_rdata;
    held_failed = completed_failed;

    // Performed whole or not at all, told by STATUS and COEF_ADDR
    read_unchecked(ADDR_STATUS, status);
    read_unchecked(ADDR_COEF_ADDR, address);
    what = $sformatf("an absent-index write to partition %0d cut by reg_rst_n %0d reg_clk and %0d clk edges after reg_req rose%s%s",
                     p, reg_edges, clk_edges, no_gap ? " with no gap on its chain" : "",
                     held == 2 ? ", with a COEF_DATA write held over the release" : "");
    flagged = status[12 + c];
    stepped = one_step(first_address, address[13:0]);
    if (status[13:12] === 2'(1 << c) && stepped)
      outcome = cut ? 1 : 2;
    else if (status[13:12] === 2'b00 && address[13:0] === first_address)
      outcome = 0;
    else
      outcome = 3;
    if (outcome == 3)
      fail($sformatf("STATUS %h and COEF_ADDR %h from %h after %s: error bit %s, COEF_ADDR %s", status,
                     address, first_address, what, flagged ? "set" : "clear",
                     stepped ? "one step on" : address[13:0] === first_address ? "left" : "moved elsewhere"));
    else if (no_gap && outcome != 0)
      fail($sformatf("COEF_ADDR %h from %h and STATUS %h after %s: performed while waiting for a gap",
                     address, first_address, status, what));
    else if (!cut && outcome != 2)
      fail($sformatf("COEF_ADDR %h from %h and STATUS %h after %s: dropped, though acknowledged before the reset",
                     address, first_address, status, what));

    // The model takes what was read, so that a fault is reported once
    sticky[0] = status[12];
    sticky[1] = status[13];
    coef_addr = address[13:0];
    require(status === status_value(), $sformatf("STATUS %h after %s, expected %h", status, what, status_value()));

    // The held access, taken with the reset-seen bit set
    case (held)
      0: require(!held_failed && held_rdata === status_value(),
                 $sformatf("STATUS read in the first reg_clk cycle after reg_rst_n rose gives %h, expected %h (%s)",
                           held_rdata, status_value(), what));
      1: require(!held_failed && held_rdata === {18'b0, coef_addr},
                 $sformatf("COEF_ADDR read in the first reg_clk cycle after reg_rst_n rose gives %h, expected %h (%s)",
                           held_rdata, {18'b0, coef_addr}, what));
      default: require(held_failed,
                       $sformatf("COEF_DATA write in the first reg_clk cycle after reg_rst_n rose acknowledged with reg_rdata %h, not as failed (%s)",
                                 held_rdata, what));
    endcase
  endtask

  // A COEF_DATA write to a chain whose swap is armed, cut by reg_rst_n a
  // given number of reg_clk and then clk edges after reg_req rises. The core
  // either never takes it or refuses it, so COEF_ADDR stays put either way
  // and only the error bit tells the two apart. Outcome: 0 dropped, 1
  // refused, 2 refused and acknowledged before the reset.
  task automatic cut_armed_write(input int p, input int region_index, input bit present, input int reg_edges,
                                 input int clk_edges, output int outcome);
    int c = p / 2;
    int index = present ? coef_count - 1 : test_range(coef_count, 7);
    bit bank = bank_pointer[c];
    logic [13:0] first_address = coef_addr_of(p, region_index, index);
    logic [31:0] status;
    logic [31:0] address;
    int unsigned id;
    bit cut;
    bit failed;
    bit stepped;
    string what;

    write_register(ADDR_STATUS, 32'h0001_3000);
    set_coef_addr(p, region_index, index);

    // Wait for the last acknowledge to cross back low, so that the port
    // takes the write at the first reg_clk edge. The core then takes a write
    // that the reset has already withdrawn only for a cut in one clk cycle,
    // which the step of 1 reg_clk and 1 clk edge hits.
    wait_reg(3);
    id = post_unchecked_write(ADDR_COEF_DATA, test_rand());
    wait (raised >= id);
    wait_reg(reg_edges);
    wait_clk(clk_edges);
    #0.8;
    reg_rst_n = 0;
    wait_request(id);
    cut = completed_aborted;
    failed = completed_failed;
    wait_reg(2);
    #0.8;
    reg_rst_n = 1;

    // Error bit and COEF_ADDR, read with the reset-seen bit still set
    read_unchecked(ADDR_STATUS, status);
    read_unchecked(ADDR_COEF_ADDR, address);
    what = $sformatf("a write to %s index %0d of armed partition %0d cut by reg_rst_n %0d reg_clk and %0d clk edges after reg_req rose",
                     present ? "present" : "absent", index, p, reg_edges, clk_edges);
    stepped = one_step(first_address, address[13:0]);
    if (address[13:0] === first_address && status[13:12] === 2'(1 << c))
      outcome = cut ? 1 : 2;
    else if (address[13:0] === first_address && status[13:12] === 2'b00)
      outcome = 0;
    else
      outcome = 3;
    if (outcome == 3)
      fail($sformatf("STATUS %h and COEF_ADDR %h from %h after %s: error bits %b, COEF_ADDR %s", status,
                     address, first_address, what, status[13:12],
                     stepped ? "one step on" : address[13:0] === first_address ? "left" : "moved elsewhere"));
    else if (!cut && outcome == 0)
      fail($sformatf("STATUS %h after %s: no error bit, though acknowledged before the reset", status, what));
    require(cut || !failed, $sformatf("%s: acknowledged as failed before the reset", what));
    require(status[c] === 1'b1 && status[4 + c] === bank,
            $sformatf("STATUS %h after %s: chain %0d %s", status, what, c,
                      status[c] !== 1'b1 ? "no longer armed" : "swapped with no marker"));

    // The model takes what was read, so that a fault is reported once
    sticky[0] = status[12];
    sticky[1] = status[13];
    coef_addr = address[13:0];
    require(status === status_value(), $sformatf("STATUS %h after %s, expected %h", status, what, status_value()));
  endtask

  // Writes to a present index of an armed chain that carries no samples, cut
  // by reg_rst_n swept over the cycles in which the core takes the request.
  // One cut withdraws the request in the clk cycle before the core serves
  // it, so the core refuses a write whose request has fallen. With every
  // cycle a gap, a write strobe for it would reach the SRAM, so the word in
  // the shadow bank is read back. Under samples the store takes no write,
  // and a strobe there could go unseen.
  task automatic cut_refused_write_idle(input int c, input int region_index);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    int outcome;
    int outcomes [4] = '{0, 0, 0, 0};
    string pattern = "";

    traffic[c] = TRAFFIC_OFF;
    wait_clk(LATENCY + 8);
    control_write(32'(1) << c);
    for (int p = 2 * c; p < 2 * c + 2; p++)
      for (int reg_edges = 1; reg_edges <= 2; reg_edges++)
        for (int clk_edges = 0; clk_edges <= 2; clk_edges++) begin
          cut_armed_write(p, region_index, 1, reg_edges, clk_edges, outcome);
          outcomes[outcome]++;
          pattern = {pattern, outcome == 0 ? "D" : outcome == 1 ? "R" : outcome == 2 ? "A" : "X"};
        end
    $display("NOTE writes to idle armed chain %0d cut by reg_rst_n 1 to 2 reg_clk and 0 to 2 clk edges after reg_req rose: %s (D dropped, R refused, A refused and acknowledged before the reset)",
             c, pattern);
    require(outcomes[0] > 0 && outcomes[1] > 0,
            $sformatf("bench: writes to idle armed chain %0d cut by reg_rst_n did not end both dropped and refused", c));
    clear_reset_seen();
    for (int p = 2 * c; p < 2 * c + 2; p++) begin
      set_coef_addr(p, region_index, coef_count - 1);
      read_unchecked(ADDR_COEF_DATA, data);
      model_access(0, ADDR_COEF_DATA, '0, expected, known);
      require(known, $sformatf("bench: coefficient %0d of region %0d in partition %0d was never loaded",
                               coef_count - 1, region_index, p));
      if (known && data !== expected)
        fail($sformatf("coefficient %0d of region %0d in partition %0d reads %h after refused writes to idle armed chain %0d cut by reg_rst_n, expected %h",
                       coef_count - 1, region_index, p, data, c, expected));
    end
    control_write(32'h10 << c);
    check_register(ADDR_STATUS);
    traffic[c] = TRAFFIC_PERIODIC;
  endtask

  // An absent-index write posted just after a reg_clk edge, and the marker
  // that takes the chain's armed swap a given number of clk edges later, or
  // earlier for a negative offset. The chain's gap falls a given number of
  // cycles after the posting. STATUS and COEF_ADDR are read straight after
  // the acknowledge, so an armed chain there means that the write met it
  // armed and must have been refused. Lead is the time from the marked
  // sample to reg_req rising.
  task automatic race_absent_write(input int c, input int region_index, input int offset, input int gap_delay,
                                   output bit performed, output bit seen_armed, output realtime lead);
    int p = 2 * c + test_range(0, 1);
    int index = test_range(coef_count, 7);
    bit armed_bank = bank_pointer[c];
    logic [13:0] first_address = coef_addr_of(p, region_index, index);
    logic [31:0] status;
    logic [31:0] address;
    realtime write_time;
    int unsigned id;
    string what;

    write_register(ADDR_STATUS, STATUS_ERROR);
    set_coef_addr(p, region_index, index);
    control_write(32'(1) << c);
    check_register(ADDR_STATUS);

    @(posedge reg_clk);
    #2;
    gap_position[c] = (period_phase[c] + gap_delay) % 16;
    fork
      begin
        wait_clk(offset > 0 ? offset : 0);
        request_frame(c);
      end
      begin
        wait_clk(offset < 0 ? -offset : 0);
        id = post_unchecked_write(ADDR_COEF_DATA, test_rand());
        wait (raised >= id);
        write_time = $realtime;
        wait_request(id);
        require(!completed_failed && completed_rdata === '0,
                $sformatf("absent-index write against the swap of chain %0d acknowledged with reg_rdata %h",
                          c, completed_rdata));
        read_unchecked(ADDR_STATUS, status);
        read_unchecked(ADDR_COEF_ADDR, address);
        performed = address[13:0] !== first_address;
        seen_armed = status[c];
        what = $sformatf("%s absent-index write to partition %0d against the swap of chain %0d (offset %0d)",
                         performed ? "performed" : "refused", p, c, offset);

        // Flagged either way, and refused while armed
        require(status[13:12] === 2'(1 << c),
                $sformatf("STATUS %h after a %s, expected error bit %0d alone", status, what, 12 + c));
        if (performed) begin
          require(one_step(first_address, address[13:0]),
                  $sformatf("COEF_ADDR moved from %h to %h after a %s, not by one step", first_address,
                            address[13:0], what));
          require(!seen_armed,
                  $sformatf("COEF_ADDR moved from %h to %h after a %s, while STATUS %h still shows the chain armed",
                            first_address, address[13:0], what, status));
        end
        require(status[c] === (status[4 + c] === armed_bank),
                $sformatf("STATUS %h after a %s: chain %0d %s", status, what, c,
                          status[c] ? "armed on the new bank" : "disarmed without its swap"));
      end
    join
    lead = write_time - frame_time[c];

    // The swap is taken once the marker has passed the quantizer
    wait_clk(12);
    read_unchecked(ADDR_STATUS, status);
    sticky[c] = 1;
    if (performed) begin
      coef_addr = address[13:0];
    end
    require(status === status_value(), $sformatf("STATUS %h after the marker that followed a %s, expected %h",
                                                 status, what, status_value()));

    // A performed write lands in the bank that was live, now the shadow
    if (performed)
      check_neighbours(p, region_index, $sformatf("a %s", what));
  endtask

  task automatic test_absent_index();
    logic [31:0] data;
    int p;
    int region_index;
    int index;
    int target [2];
    int spare [2];
    int outcome;
    int cut_outcomes [4] = '{0, 0, 0, 0};
    int held;
    int held_writes = 0;
    int held_before;
    bit performed;
    bit seen_armed;
    int races;
    realtime lead;
    realtime latest_refused [2];
    realtime earliest_performed [2];
    int outcomes [2][2] = '{'{0, 0}, '{0, 0}};
    string pattern [2] = '{"", ""};
    bit present;
    int armed_outcomes [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    string armed_pattern [2] = '{"", ""};

    set_traffic(TRAFFIC_PERIODIC);
    frames_random = 0;
    start_up();

    // Base revision 1, metal revision 0
    read_unchecked(ADDR_ID, data);
    require(data === ID_VALUE, $sformatf("ID reads %h, expected %h", data, ID_VALUE));

    // Both chains live, with a second set in each shadow bank
    for (int c = 0; c < 2; c++) begin
      bring_up(c, COEF_NORMAL);
      program_random_thresholds(c);
      load_regions(c, COEF_NORMAL);
    end

    // A region per chain that no sample reaches, with the coefficients
    // either side of its absent indices in both banks. Writes that land
    // there show on read-back only, so one fault does not flood the
    // output check.
    for (int c = 0; c < 2; c++)
      do
        spare[c] = test_range(0, 126);
      while (region_reached(c, spare[c]) || region_reached(c, spare[c] + 1));
    for (int round = 0; round < 2; round++) begin
      for (p = 0; p < 4; p++) begin
        set_coef_addr(p, spare[p / 2], coef_count - 1);
        write_coef(random_coef(coef_count - 1, COEF_NORMAL));
        write_coef(random_coef(0, COEF_NORMAL));
      end
      if (round == 0) begin
        arm_and_swap(0);
        arm_and_swap(1);
      end
    end

    // Writes cut by reg_rst_n while the chain leaves no gap, then swept in
    // reg_clk and clk steps over the life of the access, with samples and
    // gaps on both chains
    held_before = held_taken_count[1];
    for (int c = 0; c < 2; c++) begin
      p = 2 * c + test_range(0, 1);
      cut_absent_write(p, spare[c], 2, 1, c, 1, outcome);
    end
    for (int step = 0; step < 24; step++) begin
      p = test_range(0, 3);
      held = (step + step / 3) % 3;
      cut_absent_write(p, spare[p / 2], step / 3, step % 3, held, 0, outcome);
      cut_outcomes[outcome]++;
      held_writes += held == 2;
    end
    $display("NOTE absent-index writes cut by reg_rst_n: %0d dropped, %0d performed, %0d acknowledged before the reset",
             cut_outcomes[0], cut_outcomes[1], cut_outcomes[2]);
    require(cut_outcomes[0] > 0 && cut_outcomes[1] > 0,
            "bench: absent-index writes cut by reg_rst_n did not end both dropped and performed");
    require(held_taken_count[1] - held_before == held_writes,
            $sformatf("bench: %0d of %0d writes held over reg_rst_n counted for the fifth-edge take",
                      held_taken_count[1] - held_before, held_writes));
    clear_reset_seen();
    for (p = 0; p < 4; p++)
      check_neighbours(p, spare[p / 2], "absent-index writes cut by reg_rst_n");

    // Writes that meet the swap of their chain end one of two ways. The
    // marker moves in steps of 8 clk edges from well after the write, then
    // a clk edge at a time across the decision to before it, and the
    // chain's gap moves a cycle against the write from one race to the
    // next. Ordered by the measured lead, refused writes must all come
    // first.
    for (int c = 0; c < 2; c++) begin
      latest_refused[c] = -1.0e9;
      earliest_performed[c] = 1.0e9;
      races = 0;
      for (int offset = 56; offset >= -8; offset -= offset > 16 ? 8 : 1) begin
        race_absent_write(c, spare[c], offset, races % 16, performed, seen_armed, lead);
        races++;
        outcomes[c][performed]++;
        pattern[c] = {performed ? "P" : seen_armed ? "A" : "R", pattern[c]};
        if (performed && lead < earliest_performed[c])
          earliest_performed[c] = lead;
        if (!performed && lead > latest_refused[c])
          latest_refused[c] = lead;
      end
    end
    for (int c = 0; c < 2; c++) begin
      $display("NOTE chain %0d absent-index writes against the swap at offsets -8 to 15 and 16 to 56 in steps of 8: %s (P performed, R refused, A refused and still armed after), last refused %0.1f ns and first performed %0.1f ns from the marker",
               c, pattern[c], latest_refused[c], earliest_performed[c]);
      require(latest_refused[c] < earliest_performed[c],
              $sformatf("absent-index writes against the swap of chain %0d out of order: refused %0.1f ns from the marker, performed from %0.1f ns",
                        c, latest_refused[c], earliest_performed[c]));
    end
    require(outcomes[0][0] > 0 && outcomes[0][1] > 0 && outcomes[1][0] > 0 && outcomes[1][1] > 0,
            "bench: the writes against the swap did not end both ways on both chains");

    // Writes to an armed chain cut by reg_rst_n, swept as the unarmed ones
    // above, at absent and present indices in turn. The chain stays armed
    // through the resets, its shadow bank keeps what was loaded, and the
    // next marker takes the swap.
    for (int c = 0; c < 2; c++) begin
      control_write(32'(1) << c);
      for (int step = 0; step < 24; step++) begin
        p = 2 * c + test_range(0, 1);
        present = (step + c) % 2;
        cut_armed_write(p, spare[c], present, step / 3, step % 3, outcome);
        armed_outcomes[present][outcome]++;
        armed_pattern[c] = {armed_pattern[c], outcome == 0 ? "D" : outcome == 1 ? "R" : outcome == 2 ? "A" : "X"};
      end
      clear_reset_seen();
      for (p = 2 * c; p < 2 * c + 2; p++)
        check_neighbours(p, spare[c], $sformatf("writes to armed chain %0d cut by reg_rst_n", c));
      request_frame(c);
      wait_clk(12);
      read_unchecked(ADDR_STATUS, data);
      require(data === status_value(),
              $sformatf("STATUS %h after the marker that followed writes to armed chain %0d cut by reg_rst_n, expected %h",
                        data, c, status_value()));
    end
    for (int c = 0; c < 2; c++)
      $display("NOTE writes to armed chain %0d cut by reg_rst_n 0 to 7 reg_clk and 0 to 2 clk edges after reg_req rose: %s (D dropped, R refused, A refused and acknowledged before the reset)",
               c, armed_pattern[c]);
    for (int kind = 0; kind < 2; kind++)
      require(armed_outcomes[kind][0] > 0 && armed_outcomes[kind][1] > 0,
              $sformatf("bench: writes to %s indices of armed chains cut by reg_rst_n did not end both dropped and refused",
                        kind ? "present" : "absent"));

    // The same cuts at a present index of each chain in turn, with the chain
    // idle so that a write strobe would land in its shadow bank
    for (int c = 0; c < 2; c++)
      cut_refused_write_idle(c, spare[c]);

    // Both absent indices of every partition, in a region that its chain's
    // samples reach. The two regions from there on are loaded in every
    // shadow bank, to show a write that lands in the wrong place.
    for (int c = 0; c < 2; c++)
      target[c] = region_list[c][bank_pointer[c]][test_range(0, region_count[c][bank_pointer[c]] - 1)];
    for (p = 0; p < 4; p++)
      for (int c = 0; c < 2; c++) begin
        set_coef_addr(p, target[c], 0);
        for (int k = 0; k < 2 * coef_count; k++)
          write_coef(random_coef(k % coef_count, COEF_NORMAL));
      end
    for (p = 0; p < 4; p++)
      for (index = coef_count; index < 8; index++)
        absent_write(p, target[p / 2], index);
    for (p = 0; p < 4; p++)
      for (int c = 0; c < 2; c++) begin
        set_coef_addr(p, target[c], 0);
        for (int k = 0; k < 2 * coef_count; k++)
          check_register(ADDR_COEF_DATA);
      end
    verify_regions(0);
    verify_regions(1);

    // Error bits clear only where 1 is written
    write_register(ADDR_STATUS, STATUS_ERROR);
    for (int c = 0; c < 2; c++) begin
      set_coef_addr(2 * c + test_range(0, 1), test_range(0, 127), test_range(coef_count, 7));
      write_register(ADDR_COEF_DATA, test_rand());
      check_register(ADDR_COEF_ADDR);
    end
    require_status(STATUS_ERROR, STATUS_ERROR, "absent-index writes to both chains");
    write_register(ADDR_STATUS, ~STATUS_ERROR);
    require_status(STATUS_ERROR, STATUS_ERROR, "a STATUS write of 1 to every bit but the error bits");
    write_register(ADDR_STATUS, error_bit(0));
    require_status(STATUS_ERROR, error_bit(1), "a STATUS write of 1 to the error bit of chain 0");
    set_coef_addr(test_range(0, 1), test_range(0, 127), test_range(coef_count, 7));
    write_register(ADDR_COEF_DATA, test_rand());
    check_register(ADDR_COEF_ADDR);
    write_register(ADDR_STATUS, error_bit(1));
    require_status(STATUS_ERROR, error_bit(0), "a STATUS write of 1 to the error bit of chain 1");
    write_register(ADDR_STATUS, error_bit(0));
    check_register(ADDR_STATUS);

    // An armed chain refuses the write, flags it and keeps COEF_ADDR
    for (int c = 0; c < 2; c++) begin
      p = 2 * c + test_range(0, 1);
      region_index = test_range(0, 127);
      index = test_range(coef_count, 7);
      control_write(32'(1) << c);
      set_coef_addr(p, region_index, index);
      write_register(ADDR_COEF_DATA, test_rand());
      require(!completed_failed && completed_rdata === '0,
              $sformatf("write to absent index %0d of armed partition %0d acknowledged with reg_rdata %h", index,
                        p, completed_rdata));
      read_register(ADDR_COEF_ADDR, data);
      require(data === {18'b0, coef_addr_of(p, region_index, index)},
              $sformatf("COEF_ADDR %h after a refused write to absent index %0d of partition %0d", data, index, p));
      require_status(STATUS_ERROR | 32'h3, error_bit(c) | 32'(1) << c,
                     $sformatf("a write to absent index %0d of armed partition %0d", index, p));
      control_write(32'h10 << c);
      write_register(ADDR_STATUS, error_bit(c));
      check_register(ADDR_STATUS);
    end

    wait_clk(300);
    drain();
  endtask

  // Resets through the scan-mode bypass, with no sample near a release
  task automatic test_scan_mode();
    scan_mode = 1;
    set_traffic(TRAFFIC_OFF);
    start_up();
    wait_clk(8);
    set_traffic(TRAFFIC_RANDOM);
    frames_random = 1;
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);
    wait_clk(300);

    @(posedge clk);
    #0.8;
    rst_n = 0;
    wait_clk(6);
    set_traffic(TRAFFIC_OFF);
    wait_clk(4);
    #0.8;
    rst_n = 1;
    wait_clk(8);
    set_traffic(TRAFFIC_RANDOM);
    check_register(ADDR_STATUS);

    wait_reg(1);
    #7;
    reg_rst_n = 0;
    wait_reg(3);
    #0.8;
    reg_rst_n = 1;
    check_register(ADDR_STATUS);
    clear_reset_seen();
    bring_up(0, COEF_NORMAL);
    bring_up(1, COEF_NORMAL);
    wait_clk(300);
    drain();
  endtask

  // Main

  task automatic clk_process();
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  endtask

  task automatic reg_clk_process();
    #2.3;
    forever begin
      reg_rises++;
      reg_rise_time = $realtime;
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  initial begin
    init_bench();
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stim_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    test_state = 64'hd1b5_4a32_d192_ed03 ^ (longint'(seed) * 64'h0000_0001_0000_0193);
    port_state = 64'h8cb9_2ba7_2f3d_8dd7 ^ longint'(seed);
    watchdog_ns = 600_000.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      clk_process();
      reg_clk_process();
      sample_process();
      register_process();
      request_edge_process();
      scan_out_process();
      core_reset_process();
      register_reset_process();
      core_release_process();
      register_release_process();
      begin
        #(watchdog_ns);
        $fatal(1, "BENCH FAIL: watchdog at %0.1f ns", $realtime);
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "loading": test_loading();
      "swap": test_swap();
      "startup": test_startup();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "armed_write": test_armed_write();
      "saturation": test_saturation();
      "scan_mode": test_scan_mode();
      "offset_gaps": test_offset_gaps();
      "disarm_race": test_disarm_race();
      "absent_index": test_absent_index();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int p = 0; p < 4; p++)
      require(data_checked[p] >= 200, $sformatf("bench: only %0d data samples of partition %0d compared",
                                                data_checked[p], p));
    $display("compared samples with data: %0d %0d %0d %0d, without: %0d %0d, swaps: %0d %0d, edges: %0d",
             data_checked[0], data_checked[1], data_checked[2], data_checked[3],
             zero_checked[0], zero_checked[1], swap_count[0], swap_count[1], edge_count);
    report_held_requests(0);
    report_held_requests(1);
    if (error_count > 0)
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
