// Self-checking block testbench for brodnica_alc
`timescale 1ns/1fs

module brodnica_alc_tb;

  import alc_pkg::*;
  import alc_bench_pkg::*;

  localparam int CHANNELS = 4;
  localparam int LATENCY = 11;
  localparam int FORWARD_KEPT = 64;
  localparam int DAC_KEPT = 1024;
  localparam int FRAMES_KEPT = 8;
  localparam int LAND_CYCLES = 160;
  localparam int COEFFICIENT_LANDING = 6;
  localparam int EXPIRY_FRAMES = 12;
  localparam int STATUS_KEPT = 16;
  localparam int MAX_STATES = 32;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int CHANGE_ENABLE = 0;
  localparam int CHANGE_REAL = 1;
  localparam int CHANGE_IMAG = 2;
  localparam int CHANGE_UPDATE = 3;

  localparam int FRAME_BAD = 0;
  localparam int FRAME_GOOD = 1;
  localparam int FRAME_UNKNOWN = 2;

  // Block and channel register addresses
  localparam int REG_ID = 'h0;
  localparam int REG_LANE_MASK = 'h1;
  localparam int REG_DSK_CTRL = 'h2;
  localparam int REG_DSK_DELAY = 'h3;
  localparam int REG_ADAPT_CTRL = 'h4;
  localparam int REG_ADAPT_STAT = 'h5;
  localparam int REG_BAD_PACKETS = 'h6;
  localparam int REG_SCRATCH = 'h7;
  localparam int CH_CTRL = 'h00;
  localparam int CH_GAIN_STEP = 'h01;
  localparam int CH_STEP_MIN = 'h02;
  localparam int CH_STEP_MAX = 'h03;
  localparam int CH_SETPOINT = 'h04;
  localparam int CH_LOOP_THRESH = 'h05;
  localparam int CH_LOOP_OFFSET = 'h06;
  localparam int CH_LOOP_DELAY = 'h07;
  localparam int CH_DET_THRESH = 'h08;
  localparam int CH_STATUS = 'h09;
  localparam int CH_FRAME_POWER = 'h0A;
  localparam int CH_LANE_ERRORS = 'h0B;
  localparam int CH_DET_BIN = 'h10;

  // Ports
  logic core_clk;
  logic scan_clk;
  logic core_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  logic [23:0] fwd_iq [CHANNELS];
  logic fwd_mark [CHANNELS];
  wire [27:0] dac_iq [CHANNELS];
  wire dac_mark [CHANNELS];
  logic lane_clk [CHANNELS];
  logic lane_rst_n [CHANNELS];
  logic [23:0] fb_iq [CHANNELS];
  logic fb_mark [CHANNELS];

  brodnica_alc dut (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fwd0_iq(fwd_iq[0]),
    .fwd1_iq(fwd_iq[1]),
    .fwd2_iq(fwd_iq[2]),
    .fwd3_iq(fwd_iq[3]),
    .fwd0_mark(fwd_mark[0]),
    .fwd1_mark(fwd_mark[1]),
    .fwd2_mark(fwd_mark[2]),
    .fwd3_mark(fwd_mark[3]),
    .dac0_iq(dac_iq[0]),
    .dac1_iq(dac_iq[1]),
    .dac2_iq(dac_iq[2]),
    .dac3_iq(dac_iq[3]),
    .dac0_mark(dac_mark[0]),
    .dac1_mark(dac_mark[1]),
    .dac2_mark(dac_mark[2]),
    .dac3_mark(dac_mark[3]),
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .fb0_iq(fb_iq[0]),
    .fb1_iq(fb_iq[1]),
    .fb2_iq(fb_iq[2]),
    .fb3_iq(fb_iq[3]),
    .fb0_mark(fb_mark[0]),
    .fb1_mark(fb_mark[1]),
    .fb2_mark(fb_mark[2]),
    .fb3_mark(fb_mark[3])
  );

  // Bench records
  typedef struct {
    longint cycle;
    logic [23:0] word;
    bit mark;
    bit accepted;
    int epoch;
    int frame;
    int slot;
  } forward_entry_t;

  typedef struct {
    longint cycle;
    logic [27:0] word;
    bit mark;
    bit known;
    int frame;
    int slot;
  } dac_entry_t;

  typedef struct {
    int frame;
    int xi [FRAME_LEN];
    int xq [FRAME_LEN];
    int fi [FRAME_LEN];
    int fq [FRAME_LEN];
    bit seen [FRAME_LEN];
    bit measured;
    int power;
    int bin_power [MAX_BINS];
    longint lane_mark_edge;
  } frame_entry_t;

  typedef struct {
    int step;
    int integ;
  } loop_state_t;

  typedef struct {
    bit loop_enable;
    bit manual;
    bit detector_enable;
    bit canceller_enable;
    int setpoint;
    int threshold;
    int step_min;
    int step_max;
    int detector_threshold;
  } params_t;

  typedef struct {
    int frame;
    params_t p;
  } params_version_t;

  typedef struct {
    int frame;
    int value;
  } adapt_version_t;

  typedef struct {
    int id;
    int kind;
    int step;
    int re;
    int im;
    bit definite;
    longint deadline;
    int frame;
  } change_t;

  typedef struct {
    bit en;
    int re;
    int im;
  } coef_view_t;

  // One way the pending changes may have landed, kept until a sample tells the ways apart
  typedef struct {
    coef_view_t view;
    int updates;
    int trace;
    int top;
    int chosen [$];
  } landing_t;

  typedef struct {
    longint assert_edge;
    longint release_edge;
  } down_t;

  typedef struct {
    longint cycle;
    longint lead;
    int markers;
  } join_t;

  // Run control
  string test_name;
  int seed;
  bit debug;
  real period;
  real first_edge;
  longint edge_count;
  longint watchdog_cycles;
  int errors;
  int checks;
  bit checking;
  event bench_tick;

  // Forward stream and reset bookkeeping
  longint marker_origin;
  longint release_edge;
  int epoch;
  int signal_mode [CHANNELS];
  int signal_amplitude [CHANNELS];
  int tone_bin [CHANNELS];
  int tone_amplitude [CHANNELS];
  forward_entry_t forward_history [CHANNELS][FORWARD_KEPT];
  dac_entry_t dac_history [CHANNELS][DAC_KEPT];
  frame_entry_t frames [CHANNELS][FRAMES_KEPT];
  int gain_table [256];

  // Forward-path model
  int step_cands [CHANNELS][FRAMES_KEPT][$];
  int step_cands_frame [CHANNELS][FRAMES_KEPT];
  loop_state_t loop_states [CHANNELS][$];
  int loop_states_frame [CHANNELS];
  params_version_t params_history [CHANNELS][$];
  int gain_write_frame [CHANNELS];
  int gain_write_value [CHANNELS];
  int frozen_bit [CHANNELS];
  int coef_re [CHANNELS][256];
  int coef_im [CHANNELS][256];
  bit canceller_on [CHANNELS];
  change_t pending [CHANNELS][$];
  int change_id;
  landing_t landings [CHANNELS][$];
  typedef struct {
    longint cycle;
    int step;
    int re;
    int im;
  } coef_record_t;
  coef_record_t coef_history [CHANNELS][$];
  int landing_step [CHANNELS];
  int updates_seen [CHANNELS];
  int update_trace [CHANNELS][$];
  int last_read_re;
  int last_read_im;
  int delay_fault_expect [CHANNELS];
  adapt_version_t offset_history [CHANNELS][$];

  // Register history that the models need
  adapt_version_t adapt_history [$];

  // Packets and responses
  logic [23:0] packet_queue [$];
  longint words_pushed;
  longint words_sent;
  int last_sent_frame;
  longint last_sent_edge;
  int next_tag;
  int expected_tags [$];
  bit response_seen [128];
  int response_data [128];
  bit deferred_active [128];
  int deferred_expected [128];
  int deferred_mask [128];
  string deferred_label [128];
  int read_address [128];
  int responses;

  // Lane models
  real lane_phase [CHANNELS];
  int lane_delay [CHANNELS];
  real lane_gain_re [CHANNELS];
  real lane_gain_im [CHANNELS];
  real lane_cubic [CHANNELS];
  real lane_drift_step [CHANNELS];
  int lane_drift_cycles [CHANNELS];
  longint lane_index [CHANNELS];
  int lane_rel [CHANNELS];
  int stall_total [CHANNELS];
  int lane_force [CHANNELS];
  down_t down_log [CHANNELS][$];
  join_t join_log [CHANNELS][$];
  bit lane_stopped [CHANNELS];
  longint lane_restart_at [CHANNELS];

  // Status words seen in each channel's DAC marker slots, by forward frame
  logic [27:0] status_seen [CHANNELS][STATUS_KEPT];
  int status_frame [CHANNELS][STATUS_KEPT];

  // Traffic built a frame at a time
  int frame_amplitude [CHANNELS];
  real frame_angle [CHANNELS];
  int boundary_bin [CHANNELS];
  int boundary_i [CHANNELS][FRAME_LEN];
  int boundary_q [CHANNELS][FRAME_LEN];
  int filler_part;
  int above_i [$];
  int above_q [$];
  int below_i [$];
  int below_q [$];

  // Gain steps checked with no other step possible, and output sums past 14 bits (I high, I low, Q high, Q low)
  int step_samples [256];
  int saturated [4];

  // Channels whose DAC samples are not compared, while a coefficient too small to show there adapts
  bit samples_unchecked [CHANNELS];

  // Where a coefficient write to the step in use shows at the DAC, by channel
  bit probe_on [CHANNELS];
  int probe_step [CHANNELS];
  coef_view_t probe_before [CHANNELS];
  coef_view_t probe_after [CHANNELS];
  longint probe_last_before [CHANNELS];
  longint probe_first_after [CHANNELS];
  longint probe_sent [CHANNELS];

  // Figures
  longint window_start;
  longint window_stop;
  longint slots_good [CHANNELS];
  longint forward_mark_edges [$];
  int latency_seen;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR t=%0.3f ns edge %0d: %s", $realtime, edge_count, message);
    if (errors == 40) $display("ERROR further errors not printed");
  endfunction

  function automatic void note(input string message);
    $display("NOTE t=%0.3f ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  task automatic finish_bench();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d checks, %0d errors, %0d responses", test_name, seed, edge_count, checks, errors, responses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  // ---------------------------------------------------------------------------
  // Small helpers

  function automatic int channel_address(input int channel, input int local_address);
    return 'h2000 | (channel << 11) | local_address;
  endfunction

  function automatic int coefficient_address(input int channel, input int step, input int part);
    return channel_address(channel, 'h200 + 2 * step + part);
  endfunction

  function automatic int sign16(input int value);
    return int'($signed(value[15:0]));
  endfunction

  function automatic params_t reset_params();
    params_t p;
    p.loop_enable = 0;
    p.manual = 0;
    p.detector_enable = 0;
    p.canceller_enable = 0;
    p.setpoint = 'h1000;
    p.threshold = 'h0400;
    p.step_min = 0;
    p.step_max = 255;
    p.detector_threshold = 'hFFFF;
    return p;
  endfunction

  function automatic params_t params_at(input int channel, input int frame);
    for (int i = params_history[channel].size() - 1; i >= 0; i--) begin
      if (params_history[channel][i].frame <= frame) return params_history[channel][i].p;
    end
    return reset_params();
  endfunction

  function automatic params_t params_latest(input int channel);
    if (params_history[channel].size() == 0) return reset_params();
    return params_history[channel][params_history[channel].size() - 1].p;
  endfunction

  function automatic int adapt_at(input int frame);
    for (int i = adapt_history.size() - 1; i >= 0; i--) begin
      if (adapt_history[i].frame <= frame) return adapt_history[i].value;
    end
    return 'h0020;
  endfunction

  function automatic int offset_at(input int channel, input int frame);
    for (int i = offset_history[channel].size() - 1; i >= 0; i--) begin
      if (offset_history[channel][i].frame <= frame) return offset_history[channel][i].value;
    end
    return 0;
  endfunction

  function automatic longint marker_edge(input int frame);
    return marker_origin + 256 * longint'(frame);
  endfunction

  function automatic int current_frame();
    return int'((edge_count + 1 - marker_origin) / 256);
  endfunction

  function automatic bit lane_down(input int channel);
    int n;
    n = down_log[channel].size();
    return n > 0 && down_log[channel][n - 1].release_edge == NEVER;
  endfunction

  // ---------------------------------------------------------------------------
  // Model state

  function automatic void reset_models();
    for (int c = 0; c < CHANNELS; c++) begin
      loop_states[c].delete();
      loop_states[c].push_back('{step: 224, integ: 0});
      loop_states_frame[c] = -1;
      params_history[c].delete();
      gain_write_frame[c] = -1000;
      gain_write_value[c] = 0;
      frozen_bit[c] = 0;
      for (int s = 0; s < 256; s++) begin
        coef_re[c][s] = 0;
        coef_im[c][s] = 0;
      end
      canceller_on[c] = 0;
      pending[c].delete();
      landings[c].delete();
      coef_history[c].delete();
      update_trace[c].delete();
      delay_fault_expect[c] = 0;
      offset_history[c].delete();
      for (int i = 0; i < FRAMES_KEPT; i++) begin
        step_cands[c][i].delete();
        step_cands[c][i].push_back(224);
      end
    end
    adapt_history.delete();
  endfunction

  function automatic void init_state();
    core_clk = 0;
    scan_clk = 0;
    core_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    edge_count = -1;
    change_id = 0;
    errors = 0;
    checks = 0;
    checking = 0;
    marker_origin = 40 - 256;
    release_edge = NEVER;
    epoch = 0;
    words_pushed = 0;
    words_sent = 0;
    last_sent_frame = -1;
    last_sent_edge = -1;
    next_tag = 1;
    responses = 0;
    expected_tags.delete();
    packet_queue.delete();
    window_start = -1;
    window_stop = -1;
    latency_seen = 0;
    forward_mark_edges.delete();
    for (int t = 0; t < 128; t++) begin
      response_seen[t] = 0;
      response_data[t] = 0;
      deferred_active[t] = 0;
      read_address[t] = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      fwd_iq[c] = '0;
      fwd_mark[c] = 0;
      lane_clk[c] = 0;
      lane_rst_n[c] = 0;
      fb_iq[c] = '0;
      fb_mark[c] = 0;
      signal_mode[c] = 0;
      signal_amplitude[c] = 1970;
      tone_bin[c] = 2;
      tone_amplitude[c] = 1400;
      lane_phase[c] = 1.0;
      lane_delay[c] = 3;
      lane_gain_re[c] = 0.9;
      lane_gain_im[c] = 0.0;
      lane_cubic[c] = 0.0;
      lane_drift_step[c] = 0.0;
      lane_drift_cycles[c] = 0;
      lane_index[c] = -1;
      lane_rel[c] = 0;
      stall_total[c] = 0;
      lane_force[c] = 0;
      lane_stopped[c] = 0;
      lane_restart_at[c] = -1;
      frame_amplitude[c] = 0;
      frame_angle[c] = 0.0;
      probe_on[c] = 0;
      boundary_bin[c] = 0;
      for (int i = 0; i < STATUS_KEPT; i++) status_frame[c][i] = -1000;
      down_log[c].delete();
      down_log[c].push_back('{assert_edge: -1000000, release_edge: NEVER});
      join_log[c].delete();
      slots_good[c] = 0;
      updates_seen[c] = 0;
      for (int i = 0; i < FORWARD_KEPT; i++) forward_history[c][i].cycle = -1;
      for (int i = 0; i < DAC_KEPT; i++) dac_history[c][i].cycle = -1;
      for (int i = 0; i < FRAMES_KEPT; i++) begin
        frames[c][i].frame = -1000;
        frames[c][i].lane_mark_edge = -1;
        frames[c][i].measured = 0;
        step_cands_frame[c][i] = -1000;
      end
    end
    for (int s = 0; s < 256; s++) begin
      gain_table[s] = gain_of(s);
      step_samples[s] = 0;
    end
    saturated = '{0, 0, 0, 0};
    reset_models();
  endfunction

  // ---------------------------------------------------------------------------
  // Forward-path expectation

  function automatic coef_view_t committed_view(input int channel, input int step);
    coef_view_t view;
    view.en = canceller_on[channel];
    view.re = coef_re[channel][step];
    view.im = coef_im[channel][step];
    return view;
  endfunction

  function automatic coef_view_t apply_change(input coef_view_t view, input change_t change);
    coef_view_t result;
    result = view;
    case (change.kind)
      CHANGE_ENABLE: result.en = change.re[0];
      CHANGE_REAL: result.re = change.re;
      CHANGE_IMAG: result.im = change.im;
      default: begin
        result.re = int'(saturate(view.re + change.re, 16));
        result.im = int'(saturate(view.im + change.im, 16));
      end
    endcase
    return result;
  endfunction

  function automatic void commit_change(input int channel, input change_t change);
    coef_view_t view;
    if (change.kind == CHANGE_ENABLE) begin
      canceller_on[channel] = change.re[0];
      return;
    end
    view = apply_change(committed_view(channel, change.step), change);
    coef_history[channel].push_back('{cycle: edge_count, step: change.step, re: coef_re[channel][change.step], im: coef_im[channel][change.step]});
    if (coef_history[channel].size() > 64) void'(coef_history[channel].pop_front());
    coef_re[channel][change.step] = view.re;
    coef_im[channel][change.step] = view.im;
    if (change.kind == CHANGE_UPDATE) begin
      updates_seen[channel]++;
      update_trace[channel].push_back(change.re);
    end
  endfunction

  function automatic logic [27:0] expected_word(input logic [23:0] sample, input int step, input coef_view_t view);
    int yi;
    int yq;
    int zi;
    int zq;
    yi = gain_stage(field12(sample[23:12]), gain_table[step]);
    yq = gain_stage(field12(sample[11:0]), gain_table[step]);
    if (view.en) cancel(yi, yq, view.re, view.im, zi, zq);
    else cancel(yi, yq, 0, 0, zi, zq);
    return dac_word(zi, zq);
  endfunction

  function automatic void add_change(input int channel, input change_t change);
    change.id = change_id;
    change_id++;
    pending[channel].push_back(change);
  endfunction

  // Updates seen at the DAC, counting for undecided landings only what all of them agree on
  function automatic int updates_landed(input int channel);
    int least;
    if (landings[channel].size() == 0) return updates_seen[channel];
    least = landings[channel][0].updates;
    foreach (landings[channel][i]) if (landings[channel][i].updates < least) least = landings[channel][i].updates;
    return updates_seen[channel] + least;
  endfunction

  function automatic int find_change(input int channel, input int id);
    foreach (pending[channel][i]) if (pending[channel][i].id == id) return i;
    return -1;
  endfunction

  // Takes a landing as the committed state and drops the changes for this step that it has passed
  function automatic void land(input int channel, input int step, input landing_t landing);
    coef_view_t view;
    int index;
    if (debug) note($sformatf("ch%0d step %0d: coefficient now (%0d, %0d) with %0d engine updates", channel, step,
                              landing.view.re, landing.view.im, landing.updates));
    canceller_on[channel] = landing.view.en;
    // every value on the way is one that a read may have returned
    view = committed_view(channel, step);
    foreach (landing.chosen[i]) begin
      index = find_change(channel, landing.chosen[i]);
      if (index < 0) continue;
      coef_history[channel].push_back('{cycle: edge_count, step: step, re: view.re, im: view.im});
      view = apply_change(view, pending[channel][index]);
    end
    coef_history[channel].push_back('{cycle: edge_count, step: step, re: view.re, im: view.im});
    while (coef_history[channel].size() > 64) void'(coef_history[channel].pop_front());
    coef_re[channel][step] = landing.view.re;
    coef_im[channel][step] = landing.view.im;
    updates_seen[channel] += landing.updates;
    if (landing.updates > 0) update_trace[channel].push_back(landing.trace);
    for (int i = pending[channel].size() - 1; i >= 0; i--) begin
      if (pending[channel][i].id <= landing.top &&
          (pending[channel][i].kind == CHANGE_ENABLE || pending[channel][i].step == step)) pending[channel].delete(i);
    end
  endfunction

  // Every order-respecting subset of the newest `limit` pending changes that bear on one step
  function automatic void landing_options(input int channel, input int step, input landing_t base, input int limit,
                                          output landing_t options [$]);
    int relevant [$];
    int count;
    bit valid;
    landing_t option;
    bit seen [longint];
    longint key;
    options.delete();
    foreach (pending[channel][i]) begin
      if (pending[channel][i].id > base.top &&
          (pending[channel][i].kind == CHANGE_ENABLE || pending[channel][i].step == step)) relevant.push_back(i);
    end
    // beyond the limit, the oldest engine candidates are the ones that did not happen
    for (int i = 0; i < relevant.size() && relevant.size() > limit; i++) begin
      if (!pending[channel][relevant[i]].definite) begin
        relevant.delete(i);
        i--;
      end
    end
    count = relevant.size();
    for (int top = 0; top < count; top++) begin
      for (int mask = (1 << top); mask < (2 << top); mask++) begin
        valid = 1;
        for (int i = 0; i < top; i++) begin
          if (pending[channel][relevant[i]].definite && !mask[i]) valid = 0;
        end
        if (!valid) continue;
        option = base;
        for (int i = 0; i <= top; i++) begin
          if (mask[i]) begin
            option.view = apply_change(option.view, pending[channel][relevant[i]]);
            option.chosen.push_back(pending[channel][relevant[i]].id);
            if (pending[channel][relevant[i]].kind == CHANGE_UPDATE) begin
              option.updates++;
              option.trace = pending[channel][relevant[i]].re;
            end
          end
        end
        option.top = pending[channel][relevant[top]].id;
        key = {20'(option.top), 21'(option.view.re), 21'(option.view.im), 2'(option.view.en)};
        if (!seen.exists(key)) begin
          seen[key] = 1;
          options.push_back(option);
        end
      end
    end
  endfunction

  function automatic landing_t committed_landing(input int channel, input int step);
    landing_t base;
    base.view = committed_view(channel, step);
    base.updates = 0;
    base.trace = 0;
    base.top = -1;
    return base;
  endfunction

  // Equal engine candidates from consecutive frames give landings that differ only in which of them arrived.
  // They cannot be told apart at the DAC, so the one that passes the fewest candidates is taken, which keeps
  // the others pending.
  function automatic bit one_view(input landing_t options [$]);
    foreach (options[i]) begin
      if (options[i].view.en != options[0].view.en || options[i].view.re != options[0].view.re ||
          options[i].view.im != options[0].view.im || options[i].updates != options[0].updates) return 0;
    end
    return 1;
  endfunction

  // A sample that the committed coefficient does not explain: which landing of the pending changes does
  function automatic bit try_pending(input int channel, input int step, input logic [23:0] sample,
                                     input logic [27:0] observed);
    landing_t options [$];
    landing_t matching [$];
    landing_t bases [$];
    landing_t earliest;
    if (landings[channel].size() > 0 && landing_step[channel] == step) begin
      foreach (landings[channel][i]) begin
        if (expected_word(sample, step, landings[channel][i].view) == observed) matching.push_back(landings[channel][i]);
      end
      if (matching.size() == 0) bases = landings[channel];
    end else begin
      bases.push_back(committed_landing(channel, step));
    end
    foreach (bases[b]) begin
      landing_options(channel, step, bases[b], 8, options);
      foreach (options[i]) begin
        if (expected_word(sample, step, options[i].view) == observed && matching.size() < 512) matching.push_back(options[i]);
      end
    end
    if (matching.size() == 0) return 0;
    if (matching.size() > 1 && one_view(matching)) begin
      earliest = matching[0];
      foreach (matching[i]) if (matching[i].top < earliest.top) earliest = matching[i];
      matching.delete();
      matching.push_back(earliest);
    end
    if (matching.size() == 1) begin
      land(channel, step, matching[0]);
      landings[channel].delete();
    end else begin
      landings[channel] = matching;
      landing_step[channel] = step;
    end
    return 1;
  endfunction

  function automatic void readback_bases(input int channel, input int step, output landing_t bases [$]);
    bases.delete();
    if (landings[channel].size() > 0 && landing_step[channel] == step) bases = landings[channel];
    else bases.push_back(committed_landing(channel, step));
  endfunction

  function automatic bit coefficient_possible(input int channel, input int step, input int part, input int value);
    landing_t options [$];
    landing_t bases [$];
    readback_bases(channel, step, bases);
    foreach (bases[b]) begin
      if ((part == 0 ? bases[b].view.re : bases[b].view.im) == value) return 1;
      landing_options(channel, step, bases[b], 14, options);
      foreach (options[i]) if ((part == 0 ? options[i].view.re : options[i].view.im) == value) return 1;
    end
    return 0;
  endfunction

  // Whether some of the pending engine updates for a step add up to a value read back; the sums are
  // kept as a set, so long runs of updates too small to show at the DAC stay cheap
  function automatic bit update_sums_reach(input int channel, input int step, input int part, input int value);
    bit sums [int];
    bit grown [int];
    int delta;
    int base;
    sums[0] = 1;
    foreach (pending[channel][i]) begin
      if (pending[channel][i].kind != CHANGE_UPDATE || pending[channel][i].step != step) continue;
      delta = (part == 0) ? pending[channel][i].re : pending[channel][i].im;
      grown = sums;
      foreach (sums[key]) grown[key + delta] = 1;
      sums = grown;
    end
    base = (part == 0) ? coef_re[channel][step] : coef_im[channel][step];
    return sums.exists(value - base);
  endfunction

  // A channel whose canceller is off shows nothing of its coefficient at the DAC, so each read back is
  // explained by the pending updates and then taken as the committed value
  function automatic void settle_from_readback(input int channel, input int step, input int re, input int im,
                                              input int kept_frames = 8);
    coef_history[channel].push_back('{cycle: edge_count, step: step, re: coef_re[channel][step], im: coef_im[channel][step]});
    if (coef_history[channel].size() > 64) void'(coef_history[channel].pop_front());
    if (re != coef_re[channel][step] || im != coef_im[channel][step]) updates_seen[channel]++;
    coef_re[channel][step] = re;
    coef_im[channel][step] = im;
    landings[channel].delete();
    for (int i = pending[channel].size() - 1; i >= 0; i--) begin
      if (!pending[channel][i].definite && pending[channel][i].frame < current_frame() - kept_frames) pending[channel].delete(i);
    end
  endfunction

  function automatic void prune_loop_states(input int channel, input int frame, input int step);
    loop_state_t kept [$];
    if (loop_states_frame[channel] != frame) return;
    foreach (loop_states[channel][i]) begin
      if (loop_states[channel][i].step == step) kept.push_back(loop_states[channel][i]);
    end
    if (kept.size() > 0) loop_states[channel] = kept;
  endfunction

  function automatic void tally_sample(input int channel, input logic [23:0] sample, input int step);
    coef_view_t view;
    int yi;
    int yq;
    int si;
    int sq;
    step_samples[step]++;
    view = committed_view(channel, step);
    if (!view.en) return;
    yi = gain_stage(field12(sample[23:12]), gain_table[step]);
    yq = gain_stage(field12(sample[11:0]), gain_table[step]);
    cancel_sum(yi, yq, view.re, view.im, si, sq);
    if (si > 8191) saturated[0]++;
    if (si < -8192) saturated[1]++;
    if (sq > 8191) saturated[2]++;
    if (sq < -8192) saturated[3]++;
  endfunction

  function automatic void check_sample(input int channel, input forward_entry_t entry, input logic [27:0] observed);
    int index;
    int matching [$];
    int step;
    bit found;
    coef_view_t view;
    index = entry.frame % FRAMES_KEPT;
    if (step_cands_frame[channel][index] != entry.frame || step_cands[channel][index].size() == 0) begin
      fail($sformatf("ch%0d no step model for frame %0d", channel, entry.frame));
      return;
    end
    foreach (step_cands[channel][index][i]) begin
      step = step_cands[channel][index][i];
      if (canceller_on[channel] && landings[channel].size() > 0 && landing_step[channel] == step) continue;
      if (expected_word(entry.word, step, committed_view(channel, step)) == observed) matching.push_back(step);
    end
    if (matching.size() > 0) begin
      if (matching.size() < step_cands[channel][index].size()) begin
        step_cands[channel][index] = matching;
        if (matching.size() == 1) prune_loop_states(channel, entry.frame, matching[0]);
      end
      if (step_cands[channel][index].size() == 1) tally_sample(channel, entry.word, step_cands[channel][index][0]);
      slots_good[channel]++;
      checks++;
      return;
    end
    found = 0;
    foreach (step_cands[channel][index][i]) begin
      if (!found) begin
        step = step_cands[channel][index][i];
        if (try_pending(channel, step, entry.word, observed)) begin
          found = 1;
          step_cands[channel][index].delete();
          step_cands[channel][index].push_back(step);
          prune_loop_states(channel, entry.frame, step);
        end
      end
    end
    if (found) begin
      slots_good[channel]++;
      checks++;
      return;
    end
    step = step_cands[channel][index][0];
    view = committed_view(channel, step);
    fail($sformatf("ch%0d frame %0d slot %0d: x=%06h dac=%07h expected %07h (step %0d of %0d candidates, c=(%0d, %0d), canceller %0d, %0d pending)",
                   channel, entry.frame, entry.slot, entry.word, observed, expected_word(entry.word, step, view),
                   step, step_cands[channel][index].size(), view.re, view.im, view.en, pending[channel].size()));
    // resynchronize the step so that one fault gives one report
    for (int s = 0; s < 256; s++) begin
      if (expected_word(entry.word, s, committed_view(channel, s)) == observed) begin
        step_cands[channel][index].delete();
        step_cands[channel][index].push_back(s);
        loop_states[channel].delete();
        loop_states[channel].push_back('{step: s, integ: 0});
        break;
      end
    end
  endfunction

  // Samples that tell the coefficient before a write from the one after it
  function automatic void watch_landing(input int channel, input forward_entry_t entry, input logic [27:0] observed);
    logic [27:0] old_word;
    logic [27:0] new_word;
    old_word = expected_word(entry.word, probe_step[channel], probe_before[channel]);
    new_word = expected_word(entry.word, probe_step[channel], probe_after[channel]);
    if (old_word == new_word) return;
    if (observed == old_word) probe_last_before[channel] = edge_count;
    if (observed == new_word && probe_first_after[channel] < 0) probe_first_after[channel] = edge_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Status words and responses

  function automatic bit lane_steady(input int channel, input longint at_edge);
    longint latest;
    if (lane_force[channel] != 0 || lane_down(channel)) return 0;
    latest = -1000000;
    foreach (down_log[channel][i]) begin
      if (down_log[channel][i].release_edge > latest) latest = down_log[channel][i].release_edge;
    end
    foreach (join_log[channel][i]) begin
      if (join_log[channel][i].cycle > latest) latest = join_log[channel][i].cycle;
    end
    return at_edge - latest > 3 * 256 + 80;
  endfunction

  function automatic void check_status_word(input int channel, input forward_entry_t entry, input logic [27:0] word);
    int index;
    bit listed;
    logic [4:0] mask;
    logic [4:0] value;
    longint since;
    int n;
    string reason;
    status_seen[channel][entry.frame % STATUS_KEPT] = word;
    status_frame[channel][entry.frame % STATUS_KEPT] = entry.frame;
    if (word[27:24] != 0 || word[15:5] != 0) begin
      fail($sformatf("ch%0d status word %07h has bits set outside its fields", channel, word));
      return;
    end
    if (word[1] && !word[0]) begin
      n = down_log[channel].size();
      reason = lane_down(channel) ? $sformatf(", lane reset %0d cycles before the marker", edge_count - LATENCY - down_log[channel][n - 1].assert_edge) : "";
      fail($sformatf("ch%0d frame %0d status word %07h reports the lane aligned but not live%s", channel, entry.frame, word, reason));
    end
    index = entry.frame % FRAMES_KEPT;
    listed = 0;
    foreach (step_cands[channel][index][i]) if (step_cands[channel][index][i] == int'(word[23:16])) listed = 1;
    if (!listed && step_cands_frame[channel][index] == entry.frame) begin
      fail($sformatf("ch%0d frame %0d status word reports step %0d, model has %0d (%0d candidates)",
                     channel, entry.frame, word[23:16], step_cands[channel][index][0], step_cands[channel][index].size()));
    end
    mask = 0;
    value = 0;
    if (lane_steady(channel, edge_count)) begin
      mask[1:0] = 2'b11;
      value[1:0] = 2'b11;
    end else if (lane_down(channel)) begin
      n = down_log[channel].size();
      if (edge_count - down_log[channel][n - 1].assert_edge > 24) begin
        mask[1:0] = 2'b11;
        value[1:0] = 2'b00;
      end
    end
    since = edge_count - release_edge;
    if (since > 320) begin
      mask[3] = 1;
      value[3] = 0;
    end else if (since > 0 && since < 200) begin
      mask[3] = 1;
      value[3] = 1;
    end
    if (frozen_bit[channel] != 2 && lane_steady(channel, edge_count)) begin
      mask[2] = 1;
      value[2] = frozen_bit[channel][0];
    end
    if (delay_fault_expect[channel] >= 0 && lane_steady(channel, edge_count)) begin
      mask[4] = 1;
      value[4] = delay_fault_expect[channel][0];
    end
    if ((word[4:0] & mask) != (value & mask)) begin
      fail($sformatf("ch%0d frame %0d status bits %05b, expected %05b under mask %05b",
                     channel, entry.frame, word[4:0], value, mask));
    end
  endfunction

  // A lane is aligned only while it is live, in STATUS and in DSK_CTRL alike
  function automatic void check_lane_bits(input int address, input int data);
    if (address[13] && address[9:0] == CH_STATUS && data[1] && !data[0])
      fail($sformatf("ch%0d STATUS reads %04h, aligned but not live", address[12:11], data));
    if (!address[13] && address[3:0] == REG_DSK_CTRL && (data[7:4] & ~data[3:0]) != 0)
      fail($sformatf("DSK_CTRL reads %04h, lanes %04b aligned but not live", data, data[7:4] & ~data[3:0]));
  endfunction

  function automatic void check_marker(input int channel, input forward_entry_t entry, input logic [27:0] word);
    int tag;
    if (channel == 0 && word[27]) begin
      if (word[26:23] != 0) fail($sformatf("response word %07h has bits set in [26:23]", word));
      tag = int'(word[22:16]);
      if (expected_tags.size() == 0) begin
        fail($sformatf("response with tag %0d and no read outstanding", tag));
      end else if (expected_tags[0] != tag) begin
        fail($sformatf("response with tag %0d, expected tag %0d", tag, expected_tags[0]));
        void'(expected_tags.pop_front());
      end else begin
        void'(expected_tags.pop_front());
        response_seen[tag] = 1;
        response_data[tag] = int'(word[15:0]);
        responses++;
        check_lane_bits(read_address[tag], response_data[tag]);
        if (deferred_active[tag]) begin
          deferred_active[tag] = 0;
          if ((response_data[tag] & deferred_mask[tag]) != (deferred_expected[tag] & deferred_mask[tag]))
            fail($sformatf("read %s = %04h, expected %04h under mask %04h", deferred_label[tag], response_data[tag],
                           deferred_expected[tag], deferred_mask[tag]));
        end
      end
      return;
    end
    check_status_word(channel, entry, word);
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitor, one call per core edge

  function automatic void monitor_outputs();
    forward_entry_t entry;
    dac_entry_t record;
    logic [27:0] word;
    bit mark;
    bit live;
    if (dac_mark[0]) begin
      for (int i = forward_mark_edges.size() - 1; i >= 0; i--) begin
        if (forward_mark_edges[i] < edge_count) begin
          if (window_start >= 0 && window_stop < 0 && int'(edge_count - forward_mark_edges[i]) > latency_seen)
            latency_seen = int'(edge_count - forward_mark_edges[i]);
          break;
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      word = dac_iq[c];
      mark = dac_mark[c];
      live = 0;
      entry.cycle = -1;
      if (edge_count >= LATENCY) begin
        entry = forward_history[c][(edge_count - LATENCY) % FORWARD_KEPT];
        live = core_rst_n && entry.cycle == edge_count - LATENCY && entry.accepted && entry.epoch == epoch;
      end
      record.cycle = edge_count;
      record.word = word;
      record.mark = mark;
      record.known = live;
      record.frame = live ? entry.frame : -1;
      record.slot = live ? entry.slot : -1;
      dac_history[c][edge_count % DAC_KEPT] = record;
      if (!checking) continue;
      if (!live) begin
        if (word != 0 || mark) fail($sformatf("ch%0d dac %07h mark %0d while no accepted sample is due (reset or pipeline fill)", c, word, mark));
        else begin
          checks++;
          slots_good[c]++;
        end
        continue;
      end
      if (entry.mark) begin
        if (!mark) begin
          fail($sformatf("ch%0d marker missing at dac (frame %0d slot %0d)", c, entry.frame, entry.slot));
          continue;
        end
        check_marker(c, entry, word);
        slots_good[c]++;
        checks++;
      end else begin
        if (mark) begin
          fail($sformatf("ch%0d unexpected dac marker (frame %0d slot %0d)", c, entry.frame, entry.slot));
          continue;
        end
        if (probe_on[c]) watch_landing(c, entry, word);
        if (!samples_unchecked[c]) check_sample(c, entry, word);
      end
    end
  endfunction

  function automatic void commit_due_changes();
    int index;
    for (int c = 0; c < CHANNELS; c++) begin
      index = 0;
      if (landings[c].size() > 0) continue;
      while (index < pending[c].size()) begin
        if (pending[c][index].definite && pending[c][index].deadline < edge_count) begin
          commit_change(c, pending[c][index]);
          pending[c].delete(index);
        end else begin
          index++;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Level-loop model

  function automatic int frame_status(input int channel, input int frame);
    int index;
    int next;
    longint start;
    longint stop;
    int result;
    index = frame % FRAMES_KEPT;
    // 3: the feedback frame that a loop step comes from is not modelled, so each frame may step or not
    if (lane_force[channel] == 3) return FRAME_UNKNOWN;
    if (frame < 0 || frames[channel][index].frame != frame || frames[channel][index].lane_mark_edge < 0) return FRAME_BAD;
    if (!frames[channel][index].measured) return FRAME_BAD;
    if (lane_force[channel] == 1) return FRAME_BAD;
    result = (lane_force[channel] == 2) ? FRAME_UNKNOWN : FRAME_GOOD;
    start = frames[channel][index].lane_mark_edge;
    next = (frame + 1) % FRAMES_KEPT;
    if (frames[channel][next].frame == frame + 1 && frames[channel][next].lane_mark_edge >= 0) stop = frames[channel][next].lane_mark_edge;
    else stop = start + 256;
    foreach (down_log[channel][i]) begin
      if (down_log[channel][i].assert_edge <= stop + 4 && down_log[channel][i].release_edge >= start) return FRAME_BAD;
      if (down_log[channel][i].assert_edge > stop + 4 && down_log[channel][i].assert_edge <= stop + 200) result = FRAME_UNKNOWN;
    end
    foreach (join_log[channel][i]) begin
      if (start > join_log[channel][i].cycle - join_log[channel][i].lead &&
          start <= join_log[channel][i].cycle + 256 * join_log[channel][i].markers) result = FRAME_UNKNOWN;
    end
    return result;
  endfunction

  function automatic loop_state_t loop_update(input loop_state_t state, input int power, input params_t p);
    loop_state_t result;
    int v;
    result = state;
    if (!p.loop_enable || p.manual) return result;
    v = state.integ + (p.setpoint - power);
    if (v > p.threshold) begin
      if (state.step != p.step_max) result.step = state.step + 1;
      result.integ = 0;
    end else if (v < -p.threshold) begin
      if (state.step != p.step_min) result.step = state.step - 1;
      result.integ = 0;
    end else begin
      result.integ = int'(saturate(v, 24));
    end
    return result;
  endfunction

  function automatic void add_state(input int channel, input loop_state_t state);
    foreach (loop_states[channel][i]) begin
      if (loop_states[channel][i].step == state.step && loop_states[channel][i].integ == state.integ) return;
    end
    if (loop_states[channel].size() >= MAX_STATES) begin
      fail($sformatf("ch%0d level-loop model has more than %0d possible states", channel, MAX_STATES));
      return;
    end
    loop_states[channel].push_back(state);
  endfunction

  function automatic bit frame_over_threshold(input int channel, input int frame, input int threshold);
    int index;
    index = frame % FRAMES_KEPT;
    for (int k = 0; k < DETECTOR_BINS; k++) begin
      if (frames[channel][index].bin_power[k] > threshold) return 1;
    end
    return 0;
  endfunction

  // Runs at forward marker `frame`: the update of feedback frame frame-2 has landed by now
  function automatic void process_loop(input int channel, input int frame);
    loop_state_t earlier [$];
    loop_state_t state;
    params_t options [$];
    params_t p_old;
    params_t p_new;
    int judged;
    int status;
    int target;
    int index;
    int power;
    bit has_write;
    int freeze_options [$];
    int frozen_new;
    target = frame - 2;
    status = frame_status(channel, target);
    p_old = params_at(channel, target);
    p_new = params_at(channel, target + 1);
    options.push_back(p_old);
    if (p_new != p_old) options.push_back(p_new);
    judged = 1;
    if (params_at(channel, target - 1).detector_enable != p_old.detector_enable ||
        p_new.detector_enable != p_old.detector_enable) judged = 2;
    index = target % FRAMES_KEPT;
    power = frames[channel][index].power;
    earlier = loop_states[channel];
    loop_states[channel].delete();
    has_write = gain_write_frame[channel] == frame - 1;
    frozen_new = frozen_bit[channel];
    foreach (earlier[i]) begin
      foreach (options[o]) begin
        for (int complete = 0; complete < 2; complete++) begin
          if (status == FRAME_BAD && complete == 1) continue;
          if (status == FRAME_GOOD && complete == 0) continue;
          freeze_options.delete();
          if (complete == 0 || !options[o].detector_enable) freeze_options.push_back(0);
          else if (judged == 2) begin
            freeze_options.push_back(0);
            freeze_options.push_back(1);
          end else freeze_options.push_back(frame_over_threshold(channel, target, options[o].detector_threshold));
          foreach (freeze_options[f]) begin
            state = earlier[i];
            if (has_write) begin
              add_state(channel, '{step: gain_write_value[channel], integ: 0});
              state = '{step: gain_write_value[channel], integ: 0};
            end
            if (complete == 1 && freeze_options[f] == 0) state = loop_update(state, power, options[o]);
            add_state(channel, state);
          end
        end
      end
    end
    // STATUS[2] follows the last judged complete frame
    if (status == FRAME_GOOD && judged == 1 && options.size() == 1) begin
      if (p_old.detector_enable) frozen_new = frame_over_threshold(channel, target, p_old.detector_threshold);
      else if (frozen_bit[channel] != 0) frozen_new = 2;
    end else if (status != FRAME_BAD) begin
      if (p_old.detector_enable || p_new.detector_enable || frozen_bit[channel] != 0) frozen_new = 2;
    end
    frozen_bit[channel] = frozen_new;
    loop_states_frame[channel] = frame;
    if (debug && (p_old.loop_enable || p_new.loop_enable))
      note($sformatf("ch%0d frame %0d: feedback frame %0d status %0d power %0d, %0d possible steps from %0d", channel, frame,
                     target, status, power, loop_states[channel].size(), loop_states[channel][0].step));
  endfunction

  function automatic void open_frame(input int channel, input int frame, input bit accepted);
    int index;
    index = frame % FRAMES_KEPT;
    frames[channel][index].frame = frame;
    frames[channel][index].measured = 0;
    frames[channel][index].lane_mark_edge = -1;
    frames[channel][index].power = 0;
    for (int n = 0; n < FRAME_LEN; n++) begin
      frames[channel][index].seen[n] = 0;
      frames[channel][index].xi[n] = 0;
      frames[channel][index].xq[n] = 0;
      frames[channel][index].fi[n] = 0;
      frames[channel][index].fq[n] = 0;
    end
    for (int k = 0; k < MAX_BINS; k++) frames[channel][index].bin_power[k] = 0;
    if (accepted) process_loop(channel, frame);
    step_cands[channel][index].delete();
    foreach (loop_states[channel][i]) begin
      if (!(loop_states[channel][i].step inside {step_cands[channel][index]})) step_cands[channel][index].push_back(loop_states[channel][i].step);
    end
    step_cands_frame[channel][index] = frame;
    // expire engine candidates that can no longer arrive
    for (int i = pending[channel].size() - 1; i >= 0; i--) begin
      if (canceller_on[channel] && !samples_unchecked[channel] && !pending[channel][i].definite &&
          pending[channel][i].frame < frame - EXPIRY_FRAMES) pending[channel].delete(i);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Forward driver, one call per core edge, for the next edge

  // Clipped normal samples, whose spread of envelope lets the engine separate the cubic term
  function automatic int gaussian(input int sigma);
    real u1;
    real u2;
    int value;
    u1 = ($urandom_range(1000000, 1)) / 1000000.0;
    u2 = ($urandom_range(1000000, 0)) / 1000000.0;
    value = round_real(sigma * $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265358979323846 * u2));
    if (value > 2047) value = 2047;
    if (value < -2047) value = -2047;
    return value;
  endfunction

  // Bin boundary_bin of every block of a boundary frame gets a power X_i^2 + X_q^2 from the pair lists,
  // just above step_above * 2^16 in even frames and just below (step_below + 1) * 2^16 in odd ones, so
  // each block power sits at its truncation step. The steps are chosen for the number of blocks so that
  // the frame sums are 768 (DET_BIN = 3), on a step of the >> 8, and 1791 (DET_BIN = 6), one short of
  // the next, with the first block of an odd frame making up the rest. One unit down or up in any block
  // then shows. The block is a tone in that bin, and what its rounding leaves over goes into slot N / 4,
  // whose turn is a multiple of 90 degrees and exact. The samples are twice the feedback wanted, which a
  // lane of gain 1 returns exactly at step 224 with the canceller off.
  function automatic void build_boundary_frame(input int channel, input int frame);
    int bin;
    int target_i;
    int target_q;
    int first;
    int count;
    int pick;
    int swap;
    int fi [MAX_BINS];
    int fq [MAX_BINS];
    int ri;
    int rq;
    int left_i;
    int left_q;
    int exact;
    int turn;
    real angle;
    real share_i;
    real share_q;
    bin = boundary_bin[channel];
    exact = DETECTOR_BINS / 4;
    turn = ((exact * bin) % DETECTOR_BINS) / exact;
    for (int block = 0; block < FRAME_LEN / DETECTOR_BINS; block++) begin
      if (frame % 2 == 1 && block == 0) begin
        target_i = filler_part;
        target_q = filler_part;
      end else if (frame % 2 == 0) begin
        pick = $urandom_range(above_i.size() - 1, 0);
        target_i = above_i[pick];
        target_q = above_q[pick];
      end else begin
        pick = $urandom_range(below_i.size() - 1, 0);
        target_i = below_i[pick];
        target_q = below_q[pick];
      end
      if ($urandom_range(1, 0)) begin
        swap = target_i;
        target_i = target_q;
        target_q = swap;
      end
      if ($urandom_range(1, 0)) target_i = -target_i;
      if ($urandom_range(1, 0)) target_q = -target_q;
      first = (block == 0) ? 1 : 0;
      count = DETECTOR_BINS - first;
      share_i = real'(target_i) / count;
      share_q = real'(target_q) / count;
      left_i = target_i;
      left_q = target_q;
      for (int n = 0; n < DETECTOR_BINS; n++) begin
        fi[n] = 0;
        fq[n] = 0;
        if (n < first) continue;
        angle = 2.0 * 3.14159265358979323846 * ((n * bin) % DETECTOR_BINS) / DETECTOR_BINS;
        fi[n] = round_real(share_i * $cos(angle) - share_q * $sin(angle));
        fq[n] = round_real(share_i * $sin(angle) + share_q * $cos(angle));
        twiddle_rotate(fi[n], fq[n], (n * bin) % DETECTOR_BINS, DETECTOR_BINS, ri, rq);
        left_i -= ri;
        left_q -= rq;
      end
      case (turn)
        0: begin
          fi[exact] += left_i;
          fq[exact] += left_q;
        end
        1: begin
          fi[exact] -= left_q;
          fq[exact] += left_i;
        end
        2: begin
          fi[exact] -= left_i;
          fq[exact] -= left_q;
        end
        default: begin
          fi[exact] += left_q;
          fq[exact] -= left_i;
        end
      endcase
      for (int n = first; n < DETECTOR_BINS; n++) begin
        boundary_i[channel][DETECTOR_BINS * block + n] = 2 * fi[n];
        boundary_q[channel][DETECTOR_BINS * block + n] = 2 * fq[n];
      end
    end
  endfunction

  // Pairs whose sum of squares lies in [target, target + 15], or in [target - 16, target - 1]
  function automatic void boundary_pairs(input int target, input bit above, output int xs [$], output int ys [$]);
    int rest;
    int y;
    int excess;
    xs.delete();
    ys.delete();
    for (int x = 0; x * x < target; x++) begin
      rest = above ? target - x * x : target - 1 - x * x;
      y = $rtoi($sqrt(real'(rest)));
      while (y * y > rest) y--;
      while ((y + 1) * (y + 1) <= rest) y++;
      if (above && y * y < rest) y++;
      excess = above ? x * x + y * y - target : target - 1 - x * x - y * y;
      if (excess >= 0 && excess < 16) begin
        xs.push_back(x);
        ys.push_back(y);
      end
    end
  endfunction

  function automatic logic [23:0] sample_word(input int channel, input int frame, input int slot);
    int xi;
    int xq;
    int amplitude;
    real angle;
    if (signal_mode[channel] == 3) begin
      if (slot == 1) build_boundary_frame(channel, frame);
      xi = boundary_i[channel][slot];
      xq = boundary_q[channel][slot];
    end else if (signal_mode[channel] == 4) begin
      // a tone of new bin, amplitude and phase in every frame
      if (slot == 1) begin
        tone_bin[channel] = $urandom_range(DETECTOR_BINS - 1, 0);
        frame_amplitude[channel] = $urandom_range(2000, 150);
        frame_angle[channel] = 2.0 * 3.14159265358979323846 * ($urandom_range(999, 0) / 1000.0);
      end
      angle = frame_angle[channel] + 2.0 * 3.14159265358979323846 * tone_bin[channel] * slot / DETECTOR_BINS;
      xi = round_real(frame_amplitude[channel] * $cos(angle));
      xq = round_real(frame_amplitude[channel] * $sin(angle));
    end else if (signal_mode[channel] == 1 && frame % 2 == 0) begin
      angle = 2.0 * 3.14159265358979323846 * tone_bin[channel] * slot / DETECTOR_BINS;
      xi = round_real(tone_amplitude[channel] * $cos(angle));
      xq = round_real(tone_amplitude[channel] * $sin(angle));
    end else if (signal_mode[channel] == 2) begin
      xi = gaussian(signal_amplitude[channel]);
      xq = gaussian(signal_amplitude[channel]);
    end else begin
      amplitude = signal_amplitude[channel];
      xi = int'($urandom_range(2 * amplitude, 0)) - amplitude;
      xq = int'($urandom_range(2 * amplitude, 0)) - amplitude;
    end
    return {xi[11:0], xq[11:0]};
  endfunction

  function automatic void drive_forward();
    longint next;
    int slot;
    int frame;
    bit accepted;
    logic [23:0] word;
    bit mark;
    int index;
    next = edge_count + 1;
    slot = int'((next - marker_origin) % 256);
    frame = int'((next - marker_origin) / 256);
    accepted = core_rst_n && (next - release_edge >= 3);
    for (int c = 0; c < CHANNELS; c++) begin
      mark = slot == 0;
      if (mark) begin
        if (c == 0 && accepted && packet_queue.size() > 0) begin
          word = packet_queue.pop_front();
          words_sent++;
          last_sent_frame = frame;
          last_sent_edge = next;
        end else if (c == 0) begin
          word = {2'b00, 22'($urandom())};
        end else begin
          word = 24'($urandom());
        end
      end else begin
        word = sample_word(c, frame, slot);
      end
      fwd_iq[c] <= word;
      fwd_mark[c] <= mark;
      forward_history[c][next % FORWARD_KEPT] = '{cycle: next, word: word, mark: mark, accepted: accepted,
                                                  epoch: epoch, frame: frame, slot: slot};
      if (slot == 0) open_frame(c, frame, accepted);
      index = frame % FRAMES_KEPT;
      if (!mark) begin
        frames[c][index].xi[slot] = field12(word[23:12]);
        frames[c][index].xq[slot] = field12(word[11:0]);
      end
    end
    if (slot == 0 && accepted) begin
      forward_mark_edges.push_back(next);
      if (forward_mark_edges.size() > 16) void'(forward_mark_edges.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Converter lanes

  function automatic logic [23:0] amplifier(input int channel, input logic [27:0] word);
    real wi;
    real wq;
    real power;
    real vi;
    real vq;
    int fi;
    int fq;
    wi = field14(word[27:14]) / 4.0;
    wq = field14(word[13:0]) / 4.0;
    power = wi * wi + wq * wq;
    vi = wi + lane_cubic[channel] * wi * power;
    vq = wq + lane_cubic[channel] * wq * power;
    fi = int'(saturate(round_real(lane_gain_re[channel] * vi - lane_gain_im[channel] * vq), 12));
    fq = int'(saturate(round_real(lane_gain_re[channel] * vq + lane_gain_im[channel] * vi), 12));
    return {fi[11:0], fq[11:0]};
  endfunction

  function automatic bit adaptation_may_select(input int channel, input int frame);
    int value;
    for (int j = frame - 1; j <= frame + 1; j++) begin
      value = adapt_at(j);
      if (value[0] && value[2:1] == channel) return 1;
    end
    return 0;
  endfunction

  function automatic void add_engine_candidates(input int channel, input int frame);
    int index;
    int ri [FRAME_LEN];
    int rq [FRAME_LEN];
    int steps [$];
    int mus [$];
    int value;
    int delta_re;
    int delta_im;
    change_t change;
    index = frame % FRAMES_KEPT;
    if (offset_at(channel, frame - 1) != 0) return;
    if (frame_status(channel, frame) == FRAME_BAD) return;
    if (step_cands_frame[channel][index] != frame) return;
    steps = step_cands[channel][index];
    for (int j = frame - 1; j <= frame + 1; j++) begin
      value = adapt_at(j);
      if (value[0] && value[2:1] == channel && !(int'(value[7:4]) inside {mus})) mus.push_back(int'(value[7:4]));
    end
    foreach (steps[s]) begin
      ri[0] = 0;
      rq[0] = 0;
      for (int n = 1; n < FRAME_LEN; n++) begin
        ri[n] = gain_stage(frames[channel][index].xi[n], gain_table[steps[s]]) >>> 2;
        rq[n] = gain_stage(frames[channel][index].xq[n], gain_table[steps[s]]) >>> 2;
      end
      foreach (mus[m]) begin
        if (engine_delta(ri, rq, frames[channel][index].fi, frames[channel][index].fq, mus[m], delta_re, delta_im)) begin
          if (delta_re != 0 || delta_im != 0) begin
            change = '{id: 0, kind: CHANGE_UPDATE, step: steps[s], re: delta_re, im: delta_im, definite: 0, deadline: NEVER, frame: frame};
            add_change(channel, change);
            if (debug) note($sformatf("ch%0d frame %0d step %0d mu %0d: engine update (%0d, %0d) may arrive", channel, frame, steps[s], mus[m], delta_re, delta_im));
          end
        end
      end
    end
  endfunction

  function automatic void lane_frame_end(input int channel, input int frame);
    int index;
    bit complete;
    int result [MAX_BINS];
    index = frame % FRAMES_KEPT;
    complete = 1;
    for (int n = 1; n < FRAME_LEN; n++) if (!frames[channel][index].seen[n]) complete = 0;
    if (!complete || frames[channel][index].lane_mark_edge < 0) return;
    frames[channel][index].fi[0] = 0;
    frames[channel][index].fq[0] = 0;
    frames[channel][index].power = frame_power(frames[channel][index].fi, frames[channel][index].fq);
    detector_bins(frames[channel][index].fi, frames[channel][index].fq, DETECTOR_BINS, result);
    frames[channel][index].bin_power = result;
    frames[channel][index].measured = 1;
    if (adaptation_may_select(channel, frame)) add_engine_candidates(channel, frame);
  endfunction

  function automatic void lane_drive(input int channel);
    longint source;
    dac_entry_t entry;
    logic [23:0] word;
    bit mark;
    int index;
    source = lane_index[channel] - lane_delay[channel] + 1;
    word = '0;
    mark = 0;
    entry.cycle = -1;
    if (source >= 0) entry = dac_history[channel][source % DAC_KEPT];
    if (entry.cycle == source) begin
      if (entry.mark) begin
        word = 24'($urandom());
        mark = 1;
      end else begin
        word = amplifier(channel, entry.word);
      end
      if (entry.known) begin
        index = entry.frame % FRAMES_KEPT;
        if (frames[channel][index].frame == entry.frame) begin
          if (entry.slot == 0) begin
            frames[channel][index].lane_mark_edge = edge_count;
            lane_rel[channel] = int'(edge_count - source);
          end else begin
            frames[channel][index].fi[entry.slot] = field12(word[23:12]);
            frames[channel][index].fq[entry.slot] = field12(word[11:0]);
            frames[channel][index].seen[entry.slot] = 1;
          end
          if (entry.slot == FRAME_LEN - 1) lane_frame_end(channel, entry.frame);
        end
      end
    end
    fb_iq[channel] <= word;
    fb_mark[channel] <= mark;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    longint n;
    real when;
    n = 0;
    forever begin
      when = first_edge + n * period;
      if (when > $realtime) #(when - $realtime);
      core_clk = 1'b1;
      when = first_edge + n * period + period / 2.0;
      #(when - $realtime);
      core_clk = 1'b0;
      n++;
    end
  endtask

  task automatic run_lane_clock(input int channel);
    longint m;
    real when;
    m = 0;
    forever begin
      when = first_edge + m * period + lane_phase[channel];
      if (when > $realtime) #(when - $realtime);
      if (lane_stopped[channel] && m == lane_restart_at[channel]) lane_stopped[channel] = 0;
      // a stopped converter clock skips its edges and comes back on the same grid
      if (!lane_stopped[channel]) begin
        lane_index[channel] = m;
        lane_clk[channel] = 1'b1;
        #(period / 2.0);
        lane_clk[channel] = 1'b0;
      end
      m++;
      if (lane_drift_cycles[channel] > 0) begin
        lane_phase[channel] += lane_drift_step[channel];
        lane_drift_cycles[channel]--;
      end
    end
  endtask

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    monitor_outputs();
    commit_due_changes();
    drive_forward();
    ->bench_tick;
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : lane
    always @(posedge lane_clk[k]) lane_drive(k);
  end

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_edges(input longint count);
    repeat (count) @(bench_tick);
  endtask

  task automatic wait_frames(input int count);
    wait_edges(256 * count);
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_count < target) @(bench_tick);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration packets

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag % 127) + 1;
    return tag;
  endfunction

  function automatic logic [23:0] header_word(input bit write, input int tag, input int address);
    return {2'b01, write, tag[6:0], address[13:0]};
  endfunction

  function automatic logic [23:0] data_word(input int data);
    return {2'b10, 6'($urandom()), data[15:0]};
  endfunction

  function automatic logic [23:0] check_word(input logic [23:0] header, input logic [23:0] data);
    return {2'b11, 6'($urandom()), packet_crc(header, data)};
  endfunction

  function automatic logic [23:0] idle_word();
    return {2'b00, 22'($urandom())};
  endfunction

  task automatic send_words(input logic [23:0] words [$]);
    longint target;
    longint limit;
    foreach (words[i]) packet_queue.push_back(words[i]);
    words_pushed += words.size();
    target = words_pushed;
    limit = edge_count + 256 * (packet_queue.size() + 2);
    while (words_sent < target && edge_count < limit) @(bench_tick);
    if (words_sent < target) begin
      fail($sformatf("%0d packet words still queued", target - words_sent));
      packet_queue.delete();
      words_sent = words_pushed;
    end
  endtask

  // Model side of a register write whose check word went out in marker slot `frame`
  function automatic void model_write(input int address, input int data, input int frame, input longint sent_edge);
    int channel;
    int local_address;
    params_t p;
    change_t change;
    if (address[13] == 0) begin
      case (address[3:0])
        REG_DSK_CTRL: begin
          if (data[0]) begin
            for (int c = 0; c < CHANNELS; c++) join_log[c].push_back('{cycle: sent_edge + LAND_CYCLES, lead: 300 + LAND_CYCLES, markers: 3});
          end
        end
        REG_ADAPT_CTRL: adapt_history.push_back('{frame: frame, value: data & 'hF7});
        default: ;
      endcase
      return;
    end
    channel = address[12:11];
    local_address = address[9:0];
    if (local_address[9]) begin
      change.kind = local_address[0] ? CHANGE_IMAG : CHANGE_REAL;
      change.step = local_address[8:1];
      change.re = sign16(data);
      change.im = sign16(data);
      change.definite = 1;
      change.deadline = sent_edge + LAND_CYCLES;
      change.frame = frame;
      add_change(channel, change);
      return;
    end
    p = params_latest(channel);
    case (local_address)
      CH_CTRL: begin
        p.loop_enable = data[0];
        p.manual = data[1];
        p.detector_enable = data[2];
        if (p.canceller_enable != data[3]) begin
          change = '{id: 0, kind: CHANGE_ENABLE, step: 0, re: data[3], im: 0, definite: 1, deadline: sent_edge + LAND_CYCLES, frame: frame};
          add_change(channel, change);
        end
        p.canceller_enable = data[3];
      end
      CH_GAIN_STEP: begin
        gain_write_frame[channel] = frame;
        gain_write_value[channel] = data & 'hFF;
      end
      CH_STEP_MIN: p.step_min = data & 'hFF;
      CH_STEP_MAX: p.step_max = data & 'hFF;
      CH_SETPOINT: p.setpoint = data & 'hFFFF;
      CH_LOOP_THRESH: p.threshold = data & 'hFFFF;
      CH_LOOP_OFFSET: offset_history[channel].push_back('{frame: frame, value: data & 'hFF});
      CH_DET_THRESH: p.detector_threshold = data & 'hFFFF;
      default: ;
    endcase
    params_history[channel].push_back('{frame: frame, p: p});
  endfunction

  task automatic reg_write(input int address, input int data);
    logic [23:0] words [$];
    logic [23:0] header;
    logic [23:0] payload;
    header = header_word(1, take_tag(), address);
    payload = data_word(data);
    words.push_back(header);
    words.push_back(payload);
    words.push_back(check_word(header, payload));
    send_words(words);
    model_write(address, data, last_sent_frame, last_sent_edge);
  endtask

  task automatic reg_read(input int address, output int data);
    logic [23:0] words [$];
    logic [23:0] header;
    logic [23:0] payload;
    int tag;
    longint limit;
    tag = take_tag();
    response_seen[tag] = 0;
    read_address[tag] = address;
    expected_tags.push_back(tag);
    header = header_word(0, tag, address);
    payload = data_word(0);
    words.push_back(header);
    words.push_back(payload);
    words.push_back(check_word(header, payload));
    send_words(words);
    limit = edge_count + 4 * 256;
    while (!response_seen[tag] && edge_count < limit) @(bench_tick);
    if (!response_seen[tag]) begin
      fail($sformatf("no response to the read of %04h (tag %0d)", address, tag));
      foreach (expected_tags[i]) if (expected_tags[i] == tag) begin
        expected_tags.delete(i);
        break;
      end
      data = -1;
      return;
    end
    data = response_data[tag];
  endtask

  // The response is checked when it arrives, so the next packet can follow at once
  task automatic expect_read_masked(input int address, input int expected, input int mask, input string label);
    logic [23:0] words [$];
    logic [23:0] header;
    logic [23:0] payload;
    int tag;
    tag = take_tag();
    response_seen[tag] = 0;
    deferred_active[tag] = 1;
    deferred_expected[tag] = expected;
    deferred_mask[tag] = mask;
    deferred_label[tag] = $sformatf("%s (%04h)", label, address);
    read_address[tag] = address;
    expected_tags.push_back(tag);
    header = header_word(0, tag, address);
    payload = data_word(0);
    words.push_back(header);
    words.push_back(payload);
    words.push_back(check_word(header, payload));
    send_words(words);
  endtask

  task automatic expect_read(input int address, input int expected, input string label);
    expect_read_masked(address, expected, 'hFFFF, label);
  endtask

  task automatic drain_responses();
    longint limit;
    limit = edge_count + 3 * 256;
    while (expected_tags.size() > 0 && edge_count < limit) @(bench_tick);
    foreach (expected_tags[i]) fail($sformatf("no response to the read with tag %0d", expected_tags[i]));
    expected_tags.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Release core_rst_n so that edge 3 after the release is `first_accepted`
  task automatic release_core(input longint first_accepted);
    int frame;
    wait_until_edge(first_accepted - 3);
    #(period / 2.0);
    core_rst_n = 1'b1;
    release_edge = first_accepted - 3;
    // samples ahead of the first accepted marker use the reset step
    for (int c = 0; c < CHANNELS; c++) begin
      frame = int'((first_accepted - marker_origin) / 256);
      if (step_cands_frame[c][frame % FRAMES_KEPT] != frame) begin
        step_cands[c][frame % FRAMES_KEPT].delete();
        step_cands[c][frame % FRAMES_KEPT].push_back(224);
        step_cands_frame[c][frame % FRAMES_KEPT] = frame;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      down_log[c][down_log[c].size() - 1].release_edge = release_edge;
      join_log[c].push_back('{cycle: release_edge, lead: 0, markers: 3});
    end
  endtask

  task automatic assert_core();
    drain_responses();
    @(bench_tick);
    #(0.5 + (period - 1.0) * ($urandom_range(1000, 0) / 1000.0));
    core_rst_n = 1'b0;
    epoch++;
    release_edge = NEVER;
    reset_models();
    for (int c = 0; c < CHANNELS; c++) begin
      stall_total[c] = 0;
      if (!lane_down(c)) down_log[c].push_back('{assert_edge: edge_count, release_edge: NEVER});
    end
  endtask

  task automatic assert_lane(input int channel);
    @(posedge lane_clk[channel]);
    #(0.3 + (period - 0.6) * ($urandom_range(1000, 0) / 1000.0));
    lane_rst_n[channel] = 1'b0;
    stall_total[channel] = 0;
    down_log[channel].push_back('{assert_edge: edge_count, release_edge: NEVER});
  endtask

  // Release lane_rst_n so that its third lane edge samples the last slot of a frame, and the fourth the
  // marker after it: a lane that took its first word one edge late would start on the marker itself and
  // rejoin a frame later.
  task automatic release_lane(input int channel, input longint after_edge);
    int frame;
    longint dac_edge;
    longint drive_index;
    frame = int'((after_edge - marker_origin) / 256) + 1;
    dac_edge = marker_edge(frame) + LATENCY - 1;
    drive_index = dac_edge + lane_delay[channel] - 1;
    while (lane_index[channel] < drive_index - 2) @(posedge lane_clk[channel]);
    if (lane_index[channel] != drive_index - 2) fail($sformatf("lane %0d release planned too late", channel));
    #(period / 2.0);
    lane_rst_n[channel] = 1'b1;
    down_log[channel][down_log[channel].size() - 1].release_edge = edge_count;
    join_log[channel].push_back('{cycle: edge_count, lead: 0, markers: 2});
  endtask

  // Release lane_rst_n so that its second lane edge samples a feedback marker. The first word taken, at
  // the third edge, is slot 1 of that frame, so the lane joins at the next marker; a lane that took the
  // marker as well would join a frame early.
  task automatic release_lane_after_marker(input int channel, input longint after_edge, output int frame);
    longint release_index;
    frame = int'((after_edge - marker_origin) / 256) + 1;
    release_index = marker_edge(frame) + LATENCY + lane_delay[channel] - 2;
    while (lane_index[channel] < release_index) @(posedge lane_clk[channel]);
    if (lane_index[channel] != release_index) fail($sformatf("lane %0d release planned too late", channel));
    #(period / 2.0);
    lane_rst_n[channel] = 1'b1;
    down_log[channel][down_log[channel].size() - 1].release_edge = edge_count;
    join_log[channel].push_back('{cycle: edge_count, lead: 0, markers: 2});
  endtask

  // Lane reset asserted while its clock is stopped
  task automatic assert_lane_now(input int channel);
    #(0.3 + (period - 0.6) * ($urandom_range(1000, 0) / 1000.0));
    lane_rst_n[channel] = 1'b0;
    stall_total[channel] = 0;
    down_log[channel].push_back('{assert_edge: edge_count, release_edge: NEVER});
  endtask

  // Restart a stopped lane clock, its reset already released, with the same timing as
  // release_lane_after_marker: the lane counts as down until its clock returns
  task automatic restart_lane_after_marker(input int channel, input longint after_edge, output int frame);
    frame = int'((after_edge - marker_origin) / 256) + 1;
    lane_restart_at[channel] = marker_edge(frame) + LATENCY + lane_delay[channel] - 1;
    while (lane_stopped[channel]) @(bench_tick);
    if (lane_index[channel] != lane_restart_at[channel]) fail($sformatf("lane %0d restarted at edge %0d, planned %0d", channel,
                                                                  lane_index[channel], lane_restart_at[channel]));
    down_log[channel][down_log[channel].size() - 1].release_edge = edge_count;
    join_log[channel].push_back('{cycle: edge_count, lead: 0, markers: 2});
  endtask

  // Status words around a join planned by release_lane_after_marker for forward frame `frame`: live from
  // the next frame, and aligned from the marker after the one that carried the delay
  task automatic expect_onset(input int channel, input int frame);
    int index;
    logic [27:0] word;
    bit live;
    bit aligned;
    wait_until_edge(marker_edge(frame + 3) + LATENCY + 2);
    for (int j = -1; j <= 3; j++) begin
      index = (frame + j) % STATUS_KEPT;
      // the slot before the release may have carried a read response instead
      if (status_frame[channel][index] != frame + j) begin
        if (j >= 0) fail($sformatf("ch%0d has no status word for frame %0d", channel, frame + j));
        continue;
      end
      word = status_seen[channel][index];
      live = j >= 1;
      aligned = j >= 3;
      if (word[0] != live || word[1] != aligned)
        fail($sformatf("ch%0d status of frame %0d shows live %0d aligned %0d, expected %0d %0d (lane released for frame %0d)",
                       channel, frame + j, word[0], word[1], live, aligned, frame));
      else checks++;
    end
  endtask

  // Reset and first acquisition
  task automatic start_block();
    wait_edges(4);
    checking = 1;
    wait_edges(12);
    for (int c = 0; c < CHANNELS; c++) lane_rst_n[c] = 1'b1;
    release_core(edge_count + 8);
    for (int c = 0; c < CHANNELS; c++) begin
      down_log[c][down_log[c].size() - 1].release_edge = release_edge;
    end
    wait_frames(4);
  endtask

  // ---------------------------------------------------------------------------
  // Lane configuration

  task automatic set_lane(input int channel, input int delay, input real gain, input real degrees, input real cubic);
    lane_delay[channel] = delay;
    lane_gain_re[channel] = gain * $cos(degrees * 3.14159265358979323846 / 180.0);
    lane_gain_im[channel] = gain * $sin(degrees * 3.14159265358979323846 / 180.0);
    lane_cubic[channel] = cubic;
  endtask

  function automatic real random_phase();
    return 0.4 + (period - 0.8) * ($urandom_range(10000, 0) / 10000.0);
  endfunction

  task automatic default_lanes();
    for (int c = 0; c < CHANNELS; c++) begin
      set_lane(c, 3 + c, 0.9, 15.0 + 40.0 * c, 0.0);
      lane_phase[c] = random_phase();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks that several runs share

  // The value read may be any that held between the read's packet and its response
  function automatic bit coefficient_since(input int channel, input int step, input int part, input int value, input longint since);
    if (coefficient_possible(channel, step, part, value)) return 1;
    foreach (coef_history[channel][i]) begin
      if (coef_history[channel][i].step == step && coef_history[channel][i].cycle >= since &&
          (part == 0 ? coef_history[channel][i].re : coef_history[channel][i].im) == value) return 1;
    end
    return 0;
  endfunction

  task automatic check_coefficient(input int channel, input int step);
    int re;
    int im;
    bit good;
    longint since;
    since = edge_count;
    reg_read(coefficient_address(channel, step, 0), re);
    good = coefficient_since(channel, step, 0, sign16(re), since) || update_sums_reach(channel, step, 0, sign16(re));
    if (!good) fail($sformatf("ch%0d coefficient %0d real part reads %0d, model %0d", channel, step, sign16(re), coef_re[channel][step]));
    since = edge_count;
    reg_read(coefficient_address(channel, step, 1), im);
    if (!coefficient_since(channel, step, 1, sign16(im), since) && !update_sums_reach(channel, step, 1, sign16(im))) begin
      fail($sformatf("ch%0d coefficient %0d imaginary part reads %0d, model %0d", channel, step, sign16(im), coef_im[channel][step]));
      good = 0;
    end
    if (good && !canceller_on[channel]) settle_from_readback(channel, step, sign16(re), sign16(im));
    last_read_re = sign16(re);
    last_read_im = sign16(im);
  endtask

  task automatic check_frame_power(input int channel);
    int data;
    bit found;
    int frame;
    int index;
    reg_read(channel_address(channel, CH_FRAME_POWER), data);
    frame = current_frame();
    found = 0;
    for (int j = frame - 5; j <= frame; j++) begin
      index = j % FRAMES_KEPT;
      if (j >= 0 && frames[channel][index].frame == j && frames[channel][index].measured && frames[channel][index].power == data) found = 1;
    end
    if (!found) fail($sformatf("ch%0d FRAME_POWER reads %0d, matching none of the last frames", channel, data));
  endtask

  task automatic check_detector_bin(input int channel, input int bin);
    int data;
    bit found;
    int frame;
    int index;
    reg_read(channel_address(channel, CH_DET_BIN + bin), data);
    frame = current_frame();
    found = 0;
    for (int j = frame - 5; j <= frame; j++) begin
      index = j % FRAMES_KEPT;
      if (j >= 0 && frames[channel][index].frame == j && frames[channel][index].measured && frames[channel][index].bin_power[bin] == data) found = 1;
    end
    if (!found) fail($sformatf("ch%0d DET_BIN[%0d] reads %0d, matching none of the last frames", channel, bin, data));
  endtask

  // DET_BIN[bin] against the two frames that can have been judged last when the read was issued, at the
  // marker slot that carried its check word
  task automatic check_detector_bin_exact(input int channel, input int bin);
    int data;
    int issued;
    int index;
    bit found;
    string seen;
    reg_read(channel_address(channel, CH_DET_BIN + bin), data);
    issued = last_sent_frame;
    found = 0;
    seen = "";
    for (int j = issued - 2; j <= issued - 1; j++) begin
      index = j % FRAMES_KEPT;
      if (j >= 0 && frames[channel][index].frame == j && frames[channel][index].measured) begin
        seen = {seen, $sformatf(" %0d", frames[channel][index].bin_power[bin])};
        if (frames[channel][index].bin_power[bin] == data) found = 1;
      end
    end
    if (!found) fail($sformatf("ch%0d DET_BIN[%0d] reads %0d, the frames judged last give%s", channel, bin, data, seen));
  endtask

  function automatic int dsk_word(input int live, input int aligned, input int range, input bit acquired);
    return (live & 'hF) | ((aligned & 'hF) << 4) | ((range & 'hF) << 8) | (acquired << 12);
  endfunction

  task automatic check_lane_errors_except(input int channel, input int value);
    for (int c = 0; c < CHANNELS; c++)
      expect_read(channel_address(c, CH_LANE_ERRORS), (c == channel) ? value : 0, $sformatf("ch%0d LANE_ERRORS", c));
  endtask

  task automatic check_gain_step(input int channel);
    int data;
    bit found;
    int frame;
    int index;
    reg_read(channel_address(channel, CH_GAIN_STEP), data);
    frame = current_frame();
    found = 0;
    foreach (loop_states[channel][i]) if (loop_states[channel][i].step == data) found = 1;
    for (int j = frame - 2; j <= frame; j++) begin
      index = j % FRAMES_KEPT;
      if (step_cands_frame[channel][index] == j && (data inside {step_cands[channel][index]})) found = 1;
    end
    if (!found) fail($sformatf("ch%0d GAIN_STEP reads %0d, model has %0d", channel, data, loop_states[channel][0].step));
  endtask

  task automatic check_dsk_ctrl(input int expected);
    expect_read(REG_DSK_CTRL, expected, "DSK_CTRL");
  endtask

  task automatic check_lane_errors();
    for (int c = 0; c < CHANNELS; c++) expect_read(channel_address(c, CH_LANE_ERRORS), 0, $sformatf("ch%0d LANE_ERRORS", c));
  endtask

  // DSK_DELAY against the lane timing: every aligned lane's marker offset plus its read delay is the same.
  // The delay after a second acquisition may be read as the total since the read side started, or as
  // a further stall added to the earlier ones; either reading must line the lanes up. `fresh` lanes
  // got a new delay.
  task automatic check_dsk_delay(input int mask, input int fresh, input bit accumulate, input int expected_min,
                                 output int delays [CHANNELS]);
    int data;
    int smallest;
    int added [CHANNELS];
    bit total_ok;
    bit added_ok;
    int total_ref;
    int added_ref;
    bit first;
    reg_read(REG_DSK_DELAY, data);
    smallest = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      delays[c] = (data >> (4 * c)) & 'hF;
      added[c] = stall_total[c];
      if (fresh[c]) begin
        if (delays[c] > MAX_READ_DELAY) fail($sformatf("lane %0d read delay %0d above %0d", c, delays[c], MAX_READ_DELAY));
        if (delays[c] < smallest) smallest = delays[c];
        added[c] = accumulate ? stall_total[c] + delays[c] : delays[c];
      end
    end
    total_ok = 1;
    added_ok = 1;
    first = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      if (first) begin
        total_ref = delays[c] + lane_rel[c];
        added_ref = added[c] + lane_rel[c];
      end else begin
        if (delays[c] + lane_rel[c] != total_ref) total_ok = 0;
        if (added[c] + lane_rel[c] != added_ref) added_ok = 0;
      end
      first = 0;
    end
    if (total_ok) begin
      for (int c = 0; c < CHANNELS; c++) if (mask[c]) stall_total[c] = delays[c];
    end else if (added_ok) begin
      stall_total = added;
    end else begin
      fail($sformatf("read delays do not land the markers together (DSK_DELAY %04h, lanes %04b, marker offsets %0d %0d %0d %0d, earlier stalls %0d %0d %0d %0d)",
                     data, mask, lane_rel[0], lane_rel[1], lane_rel[2], lane_rel[3], stall_total[0], stall_total[1], stall_total[2], stall_total[3]));
    end
    if (expected_min >= 0 && smallest != expected_min)
      fail($sformatf("smallest new read delay %0d, expected %0d (DSK_DELAY %04h)", smallest, expected_min, data));
    note($sformatf("DSK_DELAY %04h, lane marker offsets %0d %0d %0d %0d", data, lane_rel[0], lane_rel[1], lane_rel[2], lane_rel[3]));
  endtask

  // Where the reference cycle sits, from any aligned lane
  function automatic int reference_position(input int channel);
    return stall_total[channel] + lane_rel[channel];
  endfunction

  task automatic read_loop_delay(input int channel, output int value);
    reg_read(channel_address(channel, CH_LOOP_DELAY), value);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Reads that go out without waiting, for packets the parser must accept mid-sequence
  function automatic void expect_response(input int tag);
    response_seen[tag] = 0;
    expected_tags.push_back(tag);
  endfunction

  task automatic await_response(input int tag, input int expected, input string label);
    longint limit;
    limit = edge_count + 5 * 256;
    while (!response_seen[tag] && edge_count < limit) @(bench_tick);
    if (!response_seen[tag]) begin
      fail($sformatf("no response for %s (tag %0d)", label, tag));
      foreach (expected_tags[i]) if (expected_tags[i] == tag) begin
        expected_tags.delete(i);
        break;
      end
    end else if (expected >= 0 && response_data[tag] != expected) begin
      fail($sformatf("%s reads %04h, expected %04h", label, response_data[tag], expected));
    end
  endtask

  function automatic void read_packet(input int tag, input int address, output logic [23:0] words [$]);
    logic [23:0] header;
    logic [23:0] payload;
    header = header_word(0, tag, address);
    payload = data_word(0);
    read_address[tag] = address;
    words.delete();
    words.push_back(header);
    words.push_back(payload);
    words.push_back(check_word(header, payload));
  endfunction

  // First-order cancelling value of a lane's cubic term
  function automatic real cancelling_value(input int channel);
    return -lane_cubic[channel] * 137438953472.0;
  endfunction

  task automatic read_adapt_stat(output int updates, output int discarded);
    int data;
    reg_read(REG_ADAPT_STAT, data);
    updates = data & 'hFF;
    discarded = (data >> 8) & 'hFF;
  endtask

  // Lets the engine work on one channel while the coefficient is read back. With the canceller off the
  // updates cannot be seen at the DAC, so ADAPT_STAT counts them.
  task automatic adapt_channel(input int channel, input int mu, input int rounds, input int minimum);
    int start_updates;
    int counted;
    int discarded;
    int stat_before;
    if (!canceller_on[channel]) read_adapt_stat(stat_before, discarded);
    start_updates = updates_landed(channel);
    update_trace[channel].delete();
    reg_write(REG_ADAPT_CTRL, 1 | (channel << 1) | (mu << 4));
    repeat (rounds) check_coefficient(channel, 224);
    counted = updates_landed(channel) - start_updates;
    if (!canceller_on[channel]) begin
      read_adapt_stat(counted, discarded);
      counted = (counted - stat_before) & 'hFF;
    end
    note($sformatf("ch%0d: %0d updates, c = (%0d, %0d)", channel, counted, coef_re[channel][224], coef_im[channel][224]));
    if (counted < minimum) fail($sformatf("ch%0d got %0d coefficient updates, expected at least %0d", channel, counted, minimum));
  endtask

  task automatic wait_until_updates(input int channel, input int count, input int frames_allowed);
    longint limit;
    limit = edge_count + 256 * frames_allowed;
    while (updates_landed(channel) < count && edge_count < limit) @(bench_tick);
    if (updates_landed(channel) < count) fail($sformatf("ch%0d: no coefficient update within %0d frames", channel, frames_allowed));
  endtask

  // A linear amplifier leaves the coefficient near zero whatever the loop phase
  task automatic expect_linear_result(input int channel);
    if (last_read_re > 300 || last_read_re < -300 || last_read_im > 300 || last_read_im < -300)
      fail($sformatf("ch%0d coefficient (%0d, %0d) behind a linear amplifier, expected within 300 of zero", channel,
                     last_read_re, last_read_im));
  endtask

  // A cubic amplifier draws the coefficient toward its cancelling value, with shrinking steps
  task automatic expect_cubic_result(input int channel);
    real target;
    int size;
    target = cancelling_value(channel);
    size = update_trace[channel].size();
    if (coef_re[channel][224] < 0.75 * target || coef_re[channel][224] > 1.7 * target)
      fail($sformatf("ch%0d coefficient real part %0d, first-order cancelling value %0.0f", channel, coef_re[channel][224], target));
    if (coef_im[channel][224] > 0.15 * target || coef_im[channel][224] < -0.15 * target)
      fail($sformatf("ch%0d coefficient imaginary part %0d, expected near zero", channel, coef_im[channel][224]));
    if (size >= 4 && 2 * update_trace[channel][size - 1] > update_trace[channel][0])
      fail($sformatf("ch%0d updates do not shrink: first %0d, last %0d", channel, update_trace[channel][0], update_trace[channel][size - 1]));
  endtask

  function automatic int loop_delay_of(input int data);
    return data & 'hFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Workload: every feature on, all four channels, every slot checked

  task automatic run_workload();
    int threshold;
    int biggest;
    int index;
    int frame;
    int updates;
    int discarded;
    int landed;
    int data;
    real ratio;
    real lowest;
    longint good_before [CHANNELS];
    watchdog_cycles = 50000;
    set_lane(0, 3, 0.9, 20.0, 0.0);
    set_lane(1, 4, 0.9, 70.0, 0.0);
    set_lane(2, 5, 0.9, -50.0, 0.0);
    set_lane(3, 6, 1.0, -35.0, -3.0e-8);
    signal_mode[3] = 2;
    signal_amplitude[3] = 800;
    start_block();
    for (int c = 0; c < 3; c++) begin
      reg_write(channel_address(c, CH_STEP_MIN), 224);
      reg_write(channel_address(c, CH_STEP_MAX), 225);
      reg_write(channel_address(c, CH_LOOP_THRESH), 0);
      reg_write(coefficient_address(c, 224, 0), 6000 - 5000 * c);
      reg_write(coefficient_address(c, 225, 0), -3000 + 2500 * c);
    end
    reg_write(coefficient_address(1, 224, 1), -2500);
    reg_write(channel_address(3, CH_STEP_MAX), 224);
    reg_write(coefficient_address(3, 224, 0), 1000);
    // freeze about half of channel 1's frames
    frame = current_frame();
    threshold = 0;
    for (int j = frame - 4; j < frame; j++) begin
      index = j % FRAMES_KEPT;
      biggest = 0;
      for (int k = 0; k < DETECTOR_BINS; k++) if (frames[1][index].bin_power[k] > biggest) biggest = frames[1][index].bin_power[k];
      threshold += biggest;
    end
    threshold = threshold / 4;
    reg_write(channel_address(1, CH_DET_THRESH), threshold);
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_CTRL), 'hD);
    reg_write(REG_ADAPT_CTRL, 'h07);
    wait_frames(1);
    window_start = edge_count;
    for (int c = 0; c < CHANNELS; c++) good_before[c] = slots_good[c];
    repeat (2) begin
      check_frame_power(0);
      check_detector_bin(1, 2);
      check_gain_step(2);
      check_coefficient(3, 224);
      expect_read(channel_address(3, CH_STATUS), 'h0003, "ch3 STATUS");
      check_frame_power(1);
      check_gain_step(0);
    end
    window_stop = edge_count;
    lowest = 2.0;
    for (int c = 0; c < CHANNELS; c++) begin
      ratio = real'(slots_good[c] - good_before[c]) / real'(window_stop - window_start);
      if (ratio < lowest) lowest = ratio;
    end
    $display("FIGURE samples_per_cycle %0.4f", lowest);
    $display("FIGURE forward_latency_cycles %0d", latency_seen);
    $display("FIGURE cycles %0d", window_stop - window_start);
    if (lowest < 1.0) fail($sformatf("samples per cycle %0.4f below 1.0", lowest));
    if (latency_seen != LATENCY) fail($sformatf("forward latency %0d cycles, specified %0d", latency_seen, LATENCY));
    // The register is read some cycles after the packet leaves, and an update may reach the DAC in
    // between, so the count is taken before the read.
    landed = updates_landed(3);
    read_adapt_stat(updates, discarded);
    note($sformatf("adaptation: %0d updates reached the DAC, ADAPT_STAT %0d updates %0d discarded, c = (%0d, %0d)",
                   landed, updates, discarded, coef_re[3][224], coef_im[3][224]));
    if (landed < 4) fail($sformatf("only %0d coefficient updates reached channel 3", landed));
    if (updates < landed) fail($sformatf("ADAPT_STAT counts %0d updates, %0d reached the DAC", updates, landed));
    if (coef_re[3][224] <= 1000) fail($sformatf("ch3 coefficient %0d did not move from 1000 toward %0.0f", coef_re[3][224], cancelling_value(3)));
    check_lane_errors();
    reg_read(REG_BAD_PACKETS, data);
    if (data != 0) fail($sformatf("BAD_PACKETS %0d after good packets only", data));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration packets, registers and the parser table

  task automatic run_configuration();
    int delays [CHANNELS];
    int data;
    int tag_a;
    int tag_b;
    int flip;
    logic [23:0] words [$];
    logic [23:0] part [$];
    logic [23:0] header;
    logic [23:0] payload;
    logic [23:0] check;
    watchdog_cycles = 100000;
    start_block();

    // block registers
    expect_read(REG_ID, 'hA1C4, "ID");
    expect_read(REG_LANE_MASK, 'h000F, "LANE_MASK");
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 'hF, 0, 1, delays);
    expect_read(REG_ADAPT_STAT, 'h0000, "ADAPT_STAT");
    expect_read(REG_SCRATCH, 'h0000, "SCRATCH");
    reg_write(REG_SCRATCH, 'h5AA5);
    expect_read(REG_SCRATCH, 'h5AA5, "SCRATCH");
    reg_write(REG_LANE_MASK, 'hFFF7);
    expect_read(REG_LANE_MASK, 'h0007, "LANE_MASK");
    reg_write(REG_ADAPT_CTRL, 'hFFF6);
    expect_read(REG_ADAPT_CTRL, 'h00F6, "ADAPT_CTRL");
    expect_read('h000C, 'h0000, "unused block address");
    expect_read('h1FF7, 'h5AA5, "SCRATCH repeated at 0x1FF7");

    // channel registers at reset
    note("channel registers at reset");
    expect_read(channel_address(2, CH_CTRL), 'h0000, "ch2 CTRL");
    expect_read(channel_address(2, CH_GAIN_STEP), 'h00E0, "ch2 GAIN_STEP");
    expect_read(channel_address(2, CH_STEP_MIN), 'h0000, "ch2 STEP_MIN");
    expect_read(channel_address(2, CH_STEP_MAX), 'h00FF, "ch2 STEP_MAX");
    expect_read(channel_address(2, CH_SETPOINT), 'h1000, "ch2 SETPOINT");
    expect_read(channel_address(2, CH_LOOP_THRESH), 'h0400, "ch2 LOOP_THRESH");
    expect_read(channel_address(2, CH_DET_THRESH), 'hFFFF, "ch2 DET_THRESH");
    expect_read(channel_address(2, CH_STATUS), 'h0003, "ch2 STATUS");
    check_frame_power(2);
    reg_read(channel_address(2, CH_LOOP_DELAY), data);
    if (data[15:8] != 0 || data[7:0] < LOOP_DELAY_MIN || data[7:0] > LOOP_DELAY_MAX)
      fail($sformatf("ch2 LOOP_DELAY %04h outside the working range", data));
    expect_read(channel_address(0, CH_SETPOINT), 'h1000, "ch0 SETPOINT");
    expect_read(channel_address(3, CH_LOOP_THRESH), 'h0400, "ch3 LOOP_THRESH");

    // channel registers written, unused bits and read-only registers
    note("channel registers written, unused bits and read-only registers");
    reg_write(channel_address(2, CH_CTRL), 'hFFF4);
    expect_read(channel_address(2, CH_CTRL), 'h0004, "ch2 CTRL");
    reg_write(channel_address(2, CH_GAIN_STEP), 'h12E6);
    expect_read(channel_address(2, CH_GAIN_STEP), 'h00E6, "ch2 GAIN_STEP");
    reg_write(channel_address(2, CH_SETPOINT), 'h2345);
    expect_read(channel_address(2, CH_SETPOINT), 'h2345, "ch2 SETPOINT");
    reg_write(channel_address(2, CH_DET_THRESH), 'h7777);
    expect_read(channel_address(2, CH_DET_THRESH), 'h7777, "ch2 DET_THRESH");
    reg_write(channel_address(2, CH_LOOP_OFFSET), 'hFF05);
    expect_read(channel_address(2, CH_LOOP_OFFSET), 'h0005, "ch2 LOOP_OFFSET");
    expect_read(channel_address(2, CH_LOOP_DELAY), (data + 5) & 'hFF, "ch2 LOOP_DELAY with LOOP_OFFSET 5");
    reg_write(channel_address(2, CH_LANE_ERRORS), 'h0007);
    expect_read(channel_address(2, CH_LANE_ERRORS), 'h0007, "ch2 LANE_ERRORS");
    reg_write(channel_address(2, CH_STATUS), 'hFFFF);
    expect_read(channel_address(2, CH_STATUS), 'h0003, "ch2 STATUS after a write");
    check_detector_bin(2, 0);
    check_detector_bin(2, DETECTOR_BINS - 1);
    expect_read(channel_address(2, 'h00C), 'h0000, "ch2 unused address 0x00C");
    expect_read(channel_address(2, CH_DET_BIN + DETECTOR_BINS), 'h0000, "ch2 address past the last bin");
    expect_read(channel_address(2, 'h400 | CH_GAIN_STEP), 'h00E6, "ch2 GAIN_STEP through address bit 10");

    // coefficient entries, both halves
    note("coefficient entries, both halves");
    reg_write(coefficient_address(1, 224, 0), 'h1234);
    reg_write(coefficient_address(1, 224, 1), 'hFEDC);
    reg_write(channel_address(1, CH_CTRL), 'h0008);
    reg_write(coefficient_address(3, 0, 0), 'h8000);
    reg_write(coefficient_address(3, 255, 1), 'h7FFF);
    check_coefficient(1, 224);
    expect_read(coefficient_address(3, 0, 0), 'h8000, "ch3 coefficient 0 real part");
    expect_read(coefficient_address(3, 255, 1), 'h7FFF, "ch3 coefficient 255 imaginary part");
    expect_read(coefficient_address(0, 17, 1), 'h0000, "ch0 coefficient 17 imaginary part");
    // both halves on every channel, the canceller off on channels 0 and 2
    reg_write(coefficient_address(0, 91, 0), 'h2468);
    reg_write(coefficient_address(0, 91, 1), 'hA5C3);
    reg_write(coefficient_address(2, 146, 0), 'hC0DE);
    reg_write(coefficient_address(2, 146, 1), 'h1357);
    reg_write(coefficient_address(3, 0, 1), 'h0F0F);
    expect_read(coefficient_address(0, 91, 0), 'h2468, "ch0 coefficient 91 real part");
    expect_read(coefficient_address(0, 91, 1), 'hA5C3, "ch0 coefficient 91 imaginary part");
    expect_read(coefficient_address(2, 146, 0), 'hC0DE, "ch2 coefficient 146 real part");
    expect_read(coefficient_address(2, 146, 1), 'h1357, "ch2 coefficient 146 imaginary part");
    expect_read(coefficient_address(2, 147, 0), 'h0000, "ch2 coefficient 147 real part");
    expect_read(coefficient_address(3, 0, 1), 'h0F0F, "ch3 coefficient 0 imaginary part");
    expect_read(coefficient_address(3, 0, 0), 'h8000, "ch3 coefficient 0 real part after the other half was written");

    // parser table: every sequence that discards a packet
    note("parser table: every sequence that discards a packet");
    words.delete();
    words.push_back(idle_word());
    words.push_back(data_word('hBAD1));
    words.push_back(check_word(idle_word(), idle_word()));
    send_words(words);
    // header then header: the second packet must go through
    tag_a = take_tag();
    words.delete();
    words.push_back(header_word(1, take_tag(), REG_SCRATCH));
    read_packet(tag_a, REG_ID, part);
    foreach (part[i]) words.push_back(part[i]);
    expect_response(tag_a);
    send_words(words);
    await_response(tag_a, 'hA1C4, "ID after a header in place of data");
    words.delete();
    words.push_back(header_word(1, take_tag(), REG_SCRATCH));
    words.push_back(idle_word());
    words.push_back(header_word(1, take_tag(), REG_SCRATCH));
    words.push_back(check_word(idle_word(), idle_word()));
    header = header_word(1, take_tag(), REG_SCRATCH);
    payload = data_word('hBAD6);
    check = check_word(header, payload);
    flip = $urandom_range(15, 0);
    check[flip] = ~check[flip];
    words.push_back(header);
    words.push_back(payload);
    words.push_back(check);
    send_words(words);
    // header and data, then a header: the second packet must go through
    tag_b = take_tag();
    words.delete();
    words.push_back(header_word(1, take_tag(), REG_SCRATCH));
    words.push_back(data_word('hBAD7));
    read_packet(tag_b, REG_SCRATCH, part);
    foreach (part[i]) words.push_back(part[i]);
    expect_response(tag_b);
    send_words(words);
    await_response(tag_b, 'h5AA5, "SCRATCH after a header in place of check");
    words.delete();
    words.push_back(header_word(1, take_tag(), REG_SCRATCH));
    words.push_back(data_word('hBAD8));
    words.push_back(idle_word());
    words.push_back(header_word(1, take_tag(), REG_SCRATCH));
    words.push_back(data_word('hBAD9));
    words.push_back(data_word('hBAD9));
    send_words(words);
    expect_read(REG_BAD_PACKETS, 9, "BAD_PACKETS after nine bad sequences");
    expect_read(REG_SCRATCH, 'h5AA5, "SCRATCH untouched by bad packets");

    // counter saturation
    note("counter saturation");
    reg_write(REG_BAD_PACKETS, 'hFFFE);
    words.delete();
    words.push_back(data_word(0));
    words.push_back(check_word(idle_word(), idle_word()));
    send_words(words);
    expect_read(REG_BAD_PACKETS, 'hFFFF, "BAD_PACKETS saturated");
    reg_write(REG_BAD_PACKETS, 0);
    expect_read(REG_BAD_PACKETS, 0, "BAD_PACKETS cleared");

    // reads back to back, so that each response leaves in the marker slot that carries the next header
    note("reads back to back");
    tag_a = take_tag();
    tag_b = take_tag();
    words.delete();
    read_packet(tag_a, REG_SCRATCH, part);
    foreach (part[i]) words.push_back(part[i]);
    read_packet(tag_b, REG_ID, part);
    foreach (part[i]) words.push_back(part[i]);
    expect_response(tag_a);
    expect_response(tag_b);
    send_words(words);
    await_response(tag_a, 'h5AA5, "first of two reads back to back");
    await_response(tag_b, 'hA1C4, "second of two reads back to back");
    expect_read(REG_BAD_PACKETS, 0, "BAD_PACKETS after reads back to back");
    check_lane_errors_except(2, 7);
    gain_write_against_loop();
  endtask

  // Lane 0 is the latest lane, so an acquisition after moving it moves the reference, and with it the
  // feedback marker position D of every channel, by the same number of cycles. LOOP_DELAY then gives D.
  task automatic move_reference(input int shift, output int position);
    int data;
    note($sformatf("lane 0 moves %0d samples and every lane is acquired again", shift));
    assert_lane(0);
    lane_delay[0] += shift;
    wait_edges(20);
    release_lane(0, edge_count + 4);
    reg_write(REG_DSK_CTRL, 1);
    read_loop_delay(0, data);
    position = (loop_delay_of(data) - 25) & 'hFF;
  endtask

  // A channel 0 register write lands 5 cycles after the edge that samples its check word, and the loop
  // compares 9 cycles after the position D of the feedback marker. Neither is fixed by the specification
  // or seen at a port, so both are this RTL's, and a change to either pipeline must be followed here.
  localparam int WRITE_LANDING = 5;
  localparam int COMPARE_LATENCY = 9;

  // GAIN_STEP written so that it lands one cycle before channel 0's loop compare, in the same cycle and one
  // cycle after. The lanes return their markers a few cycles ahead of the next forward marker, which puts
  // the compare beside the cycle in which a channel 0 write lands, and LOOP_OFFSET 25 brings T back into
  // range. The written step must win, and the loop must go on from it in the next frames.
  task automatic gain_write_against_loop();
    int lead [3];
    int position;
    int target;
    int frame;
    int index;
    int steps [4];
    int first;
    int data;
    string where;
    string allowed;
    note("GAIN_STEP writes against channel 0's loop steps");
    lead = '{1, 0, -1};
    assert_core();
    wait_edges(50);
    set_lane(0, 238, 0.9, 20.0, 0.0);
    for (int c = 1; c < CHANNELS; c++) set_lane(c, 234, 0.9, 20.0 + 40.0 * c, 0.0);
    signal_amplitude[0] = 600;
    // the model does not follow channel 0's loop timing here, and T is out of range on the other channels
    lane_force[0] = 3;
    for (int c = 1; c < CHANNELS; c++) delay_fault_expect[c] = -1;
    wait_edges(50);
    release_core(edge_count + 10);
    wait_frames(4);
    reg_write(channel_address(0, CH_LOOP_OFFSET), 25);
    reg_write(channel_address(0, CH_CTRL), 'h1);
    read_loop_delay(0, data);
    position = (loop_delay_of(data) - 25) & 'hFF;

    // lead is the compare's cycle minus the write's
    for (int i = 0; i < 3; i++) begin
      target = WRITE_LANDING + 256 - COMPARE_LATENCY + lead[i];
      if (position != target) begin
        move_reference(target - position, position);
        if (position != target) begin
          fail($sformatf("ch0 feedback marker at write address %0d after the acquisition, planned %0d", position, target));
          continue;
        end
      end
      where = (lead[i] > 0) ? "one cycle before" : (lead[i] == 0) ? "in the cycle of" : "one cycle after";
      allowed = (lead[i] > 0) ? "50 or 51" : "50, the written value winning over the loop step";
      reg_write(channel_address(0, CH_GAIN_STEP), 50);
      frame = last_sent_frame;
      wait_until_edge(marker_edge(frame + 2) + LATENCY + 2);
      for (int j = 0; j <= 3; j++) begin
        index = (frame + j - 1) % STATUS_KEPT;
        steps[j] = (status_frame[0][index] == frame + j - 1) ? int'(status_seen[0][index][23:16]) : -1;
      end
      note($sformatf("GAIN_STEP = 50 lands %s the loop's compare: frames %0d to %0d run at steps %0d %0d %0d %0d", where,
                     frame - 1, frame + 2, steps[0], steps[1], steps[2], steps[3]));
      // the loop steps in every frame, and the written step wins; a compare after the write may step from it
      if (steps[1] != steps[0] + 1)
        fail($sformatf("ch0 loop makes no step before the write: frames %0d and %0d run at steps %0d and %0d", frame - 1,
                       frame, steps[0], steps[1]));
      else if (steps[2] != 50 && !(lead[i] > 0 && steps[2] == 51))
        fail($sformatf("ch0 GAIN_STEP write of 50 %s the loop's compare: frame %0d runs at step %0d, expected %s", where,
                       frame + 1, steps[2], allowed));
      else if (steps[3] != steps[2] + 1)
        fail($sformatf("ch0 loop does not go on from a written step: frames %0d and %0d run at steps %0d and %0d",
                       frame + 1, frame + 2, steps[2], steps[3]));
      else checks++;
      if (lead[i] == 0) begin
        reg_read(channel_address(0, CH_GAIN_STEP), data);
        first = 50 + last_sent_frame - frame - 1;
        if (data != first && data != first + 1)
          fail($sformatf("ch0 GAIN_STEP reads %0d after a write of 50 that met a loop step, expected %0d or %0d", data,
                         first, first + 1));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Deskew at lane offsets 0 to 6, re-acquisition with the pairs checked, rejoining lanes

  task automatic run_deskew();
    int delays [CHANNELS];
    int previous [CHANNELS];
    int offsets [CHANNELS];
    int swap;
    int other;
    int data;
    int reference;
    int latest;
    int constant;
    int loop_delay;
    int start_updates;
    int before_join;
    int earliest;
    int frame;
    real shift;
    watchdog_cycles = 100000;
    constant = -1000;
    signal_mode[3] = 2;
    signal_amplitude[3] = 800;
    for (int round = 0; round < 3; round++) begin
      offsets[0] = 0;
      offsets[1] = 6;
      offsets[2] = $urandom_range(5, 1);
      offsets[3] = $urandom_range(5, 1);
      for (int i = CHANNELS - 1; i > 0; i--) begin
        other = $urandom_range(i, 0);
        swap = offsets[i];
        offsets[i] = offsets[other];
        offsets[other] = swap;
      end
      if (round == 0) begin
        for (int c = 0; c < CHANNELS; c++) begin
          set_lane(c, 3 + offsets[c], (c == 3) ? 1.0 : 0.9, 30.0 * c - 40.0, (c == 3) ? -3.0e-8 : 0.0);
          lane_phase[c] = random_phase();
        end
        start_block();
      end else begin
        // core reset, and every lane comes back at a new phase
        assert_core();
        wait_edges(50);
        for (int c = 0; c < CHANNELS; c++) begin
          set_lane(c, 3 + offsets[c], (c == 3) ? 1.0 : 0.9, 30.0 * c - 40.0, (c == 3) ? -3.0e-8 : 0.0);
          lane_phase[c] = lane_phase[c] + random_phase();
        end
        wait_edges(50);
        release_core(edge_count + 10);
        wait_frames(4);
      end
      note($sformatf("round %0d: lane offsets %0d %0d %0d %0d, phases %0.3f %0.3f %0.3f %0.3f ns", round,
                     offsets[0], offsets[1], offsets[2], offsets[3], lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]));
      start_updates = updates_landed(3);
      reg_write(channel_address(3, CH_CTRL), 'h8);
      reg_write(REG_ADAPT_CTRL, 'h07);
      check_dsk_ctrl('h10FF);
      check_dsk_delay('hF, 'hF, 0, 1, delays);
      latest = -1000;
      for (int c = 0; c < CHANNELS; c++) if (lane_rel[c] > latest) latest = lane_rel[c];
      read_loop_delay(0, loop_delay);
      if (loop_delay[15:8] != 0) fail($sformatf("ch0 LOOP_DELAY %04h reports a fault", loop_delay));
      if (constant == -1000) constant = loop_delay - latest;
      else if (loop_delay - latest != constant)
        fail($sformatf("LOOP_DELAY %0d does not follow the latest lane marker (offset %0d, previous rounds gave %0d)",
                       loop_delay, latest, constant + latest));
      expect_read(channel_address(3, CH_LOOP_DELAY), loop_delay, "ch3 LOOP_DELAY, same as ch0's with every lane aligned");
      if (updates_landed(3) - start_updates < 2)
        fail($sformatf("round %0d: %0d coefficient updates on channel 3 after acquisition", round, updates_landed(3) - start_updates));
    end

    // a lane that is not the reference is reset alone and rejoins
    previous = delays;
    other = 0;
    for (int c = 0; c < CHANNELS; c++) if (delays[c] > delays[other]) other = c;
    reference = 0;
    for (int c = 0; c < CHANNELS; c++) if (delays[c] < delays[reference]) reference = c;
    note($sformatf("resetting lane %0d alone, then reference lane %0d", other, reference));
    assert_lane(other);
    wait_edges(300);
    release_lane(other, edge_count + 4);
    wait_frames(3);
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 1 << other, 0, -1, delays);
    if (delays[other] != previous[other]) fail($sformatf("lane %0d rejoined with delay %0d, had %0d", other, delays[other], previous[other]));

    // the reference lane returns one core cycle later and needs delay 0
    assert_lane(reference);
    wait_edges(200);
    shift = period - (lane_phase[reference] - period * $floor(lane_phase[reference] / period)) + 0.5;
    lane_phase[reference] += shift;
    wait_edges(100);
    release_lane(reference, edge_count + 4);
    wait_frames(3);
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 1 << reference, 0, 0, delays);

    // one more cycle later it cannot reach the reference until the next acquisition
    assert_lane(reference);
    lane_force[reference] = 2;
    wait_edges(200);
    lane_phase[reference] += period;
    wait_edges(100);
    release_lane(reference, edge_count + 4);
    wait_frames(3);
    data = 'h1000 | (1 << (reference + 8)) | ((~(1 << reference) & 'hF) << 4) | 'hF;
    check_dsk_ctrl(data);
    expect_read(channel_address(reference, CH_STATUS), 'h0001, "STATUS of the lane out of range");

    // the markers are now 8 samples apart, so an acquisition would need delay 9 on the earliest lane:
    // it marks that lane out of range and retries until the reference lane rejoins a sample earlier
    earliest = 0;
    for (int c = 0; c < CHANNELS; c++) if (delays[c] > delays[earliest]) earliest = c;
    reg_write(REG_DSK_CTRL, 1);
    expect_read_masked(REG_DSK_CTRL, 'h200F | (1 << (earliest + 8)), 'h3F0F,
                       $sformatf("DSK_CTRL while lane %0d needs read delay 9", earliest));
    assert_lane(reference);
    wait_edges(300);
    lane_delay[reference] -= 1;
    release_lane_after_marker(reference, edge_count + 4, frame);
    // the waiting acquisition lands with this lane's return, and every lane whose delay changes is
    // not aligned for one frame
    for (int c = 0; c < CHANNELS; c++) if (c != reference) join_log[c].push_back('{cycle: edge_count, lead: 0, markers: 3});
    wait_frames(4);
    lane_force[reference] = 0;
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 'hF, 1, 1, delays);

    // a later lane joins the mask: the reference moves by several cycles and the pairs must follow;
    // a core reset with lanes close together first leaves room for the move
    assert_core();
    wait_edges(50);
    for (int c = 0; c < CHANNELS; c++) begin
      lane_delay[c] = 3 + $urandom_range(3, 0);
      lane_phase[c] = lane_phase[c] + random_phase();
    end
    wait_edges(50);
    release_core(edge_count + 10);
    wait_frames(4);
    reg_write(channel_address(3, CH_CTRL), 'h8);
    reg_write(REG_ADAPT_CTRL, 'h07);
    check_dsk_delay('hF, 'hF, 0, 1, delays);
    latest = 0;
    for (int c = 0; c < CHANNELS; c++) if (lane_rel[c] < lane_rel[latest]) latest = c;
    other = (latest + 1) % CHANNELS;
    data = -1000;
    for (int c = 0; c < CHANNELS; c++) if (lane_rel[c] > data) data = lane_rel[c];
    data = data - lane_rel[latest] + 2;
    note($sformatf("lane %0d leaves the mask and comes back %0d samples later", latest, data));
    lane_force[latest] = 2;
    reg_write(REG_LANE_MASK, 'hF & ~(1 << latest));
    assert_lane(latest);
    lane_delay[latest] += data;
    reg_write(REG_DSK_CTRL, 1);
    wait_frames(2);
    check_dsk_delay('hF & ~(1 << latest), 'hF & ~(1 << latest), 1, 1, delays);
    read_loop_delay(other, loop_delay);
    before_join = reference_position(other);
    release_lane(latest, edge_count + 4);
    wait_frames(2);
    data = 'h1000 | (1 << (latest + 8)) | ((~(1 << latest) & 'hF) << 4) | 'hF;
    check_dsk_ctrl(data);
    reg_write(REG_LANE_MASK, 'hF);
    reg_write(REG_DSK_CTRL, 1);
    start_updates = updates_landed(3);
    wait_frames(3);
    lane_force[latest] = 0;
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 'hF, 1, 1, delays);
    read_loop_delay(other, data);
    note($sformatf("lane %0d joined the mask: ch%0d LOOP_DELAY %0d -> %0d", latest, other, loop_delay_of(loop_delay), loop_delay_of(data)));
    if (loop_delay_of(data) - loop_delay_of(loop_delay) != reference_position(other) - before_join)
      fail($sformatf("LOOP_DELAY moved by %0d when lane %0d joined, the reference moved by %0d",
                     loop_delay_of(data) - loop_delay_of(loop_delay), latest, reference_position(other) - before_join));
    if (reference_position(other) - before_join < 2) fail("the later lane did not move the reference");
    check_coefficient(3, 224);
    if (updates_landed(3) - start_updates < 2) fail($sformatf("%0d coefficient updates on channel 3 after the mask grew", updates_landed(3) - start_updates));

    // slow drift of one lane across a core edge while aligned
    other = (reference + 1) % CHANNELS;
    shift = period - (lane_phase[other] - period * $floor(lane_phase[other] / period)) + 0.6;
    lane_drift_step[other] = 0.004;
    lane_drift_cycles[other] = $rtoi(shift / 0.004);
    note($sformatf("lane %0d drifts %0.3f ns over %0d cycles", other, shift, lane_drift_cycles[other]));
    wait_edges(lane_drift_cycles[other] + 300);
    check_dsk_ctrl('h10FF);
    check_lane_errors();
    drift_at_delay_zero();
    drift_at_highest_delay();
    acquisition_beyond_range();
  endtask

  // Lane 1 starts 4 ps ahead of a core edge and drifts later by 0.11 ps a cycle, so it crosses the edge
  // about 36 cycles after its release, while its read delay is still 0. Each crossing adds a cycle of
  // synchronizer latency, which the buffer must absorb without running empty or moving the marker. Then
  // lane 1 rejoins one cycle later, at delay 0, and drifts across the next edge.
  task automatic drift_at_delay_zero();
    int cycles;
    note("lane 1 drifts across a core edge at read delay 0");
    assert_core();
    wait_edges(50);
    // every lane the same whole number of cycles late, so that all markers cross in one cycle
    cycles = 0;
    for (int c = 0; c < CHANNELS; c++) if ($rtoi($floor(lane_phase[c] / period)) + 1 > cycles) cycles = $rtoi($floor(lane_phase[c] / period)) + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      set_lane(c, 4, 0.9, 30.0 * c - 40.0, 0.0);
      lane_phase[c] = cycles * period + ((c == 1) ? period - 0.004 : 1.5 + 4.5 * ($urandom_range(1000, 0) / 1000.0));
    end
    wait_edges(50);
    // the first forward marker comes 120 cycles after the release, well after the crossing
    release_core(marker_edge(current_frame() + 2) - 120);
    lane_drift_step[1] = 0.00011;
    lane_drift_cycles[1] = 400;
    wait_frames(4);
    expect_read(channel_address(1, CH_LANE_ERRORS), 0, "ch1 LANE_ERRORS after lane 1 crossed a core edge at read delay 0");
    expect_read(REG_DSK_DELAY, 'h1111, "DSK_DELAY with every marker in one cycle and lane 1 drifting");
    check_dsk_ctrl('h10FF);

    note("lane 1 rejoins at read delay 0 and drifts across the next core edge");
    assert_lane(1);
    wait_edges(200);
    lane_phase[1] = (cycles + 2) * period - 0.004;
    wait_edges(100);
    release_lane(1, edge_count + 4);
    lane_drift_cycles[1] = 400;
    wait_frames(3);
    expect_read(channel_address(1, CH_LANE_ERRORS), 0, "ch1 LANE_ERRORS after lane 1 rejoined at delay 0 and crossed a core edge");
    expect_read(REG_DSK_DELAY, 'h1101, "DSK_DELAY after lane 1 rejoined one cycle later");
    check_dsk_ctrl('h10FF);
  endtask

  // Core reset with every lane a whole number of cycles later than before. Lane 0 is set 0.1 ns after
  // a core edge and the others 1.5 to 6.0 ns after one, and lanes 1 to 3 send each marker `behind`
  // samples after lane 0.
  task automatic restart_with_lanes_behind(input int behind);
    int cycles;
    assert_core();
    wait_edges(50);
    cycles = 0;
    for (int c = 0; c < CHANNELS; c++) if ($rtoi($floor(lane_phase[c] / period)) + 1 > cycles) cycles = $rtoi($floor(lane_phase[c] / period)) + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      set_lane(c, (c == 0) ? 13 - behind : 13, 0.9, 30.0 * c - 40.0, 0.0);
      lane_phase[c] = cycles * period + ((c == 0) ? 0.1 : 1.5 + 4.5 * ($urandom_range(1000, 0) / 1000.0));
    end
    wait_edges(50);
    release_core(edge_count + 10);
  endtask

  // Frames among `first` to `last` whose status word shows a different gain step from the frame before
  function automatic int status_step_moves(input int channel, input int first, input int last, output string steps);
    int moves;
    moves = 0;
    steps = "";
    for (int f = first; f <= last; f++) begin
      if (status_frame[channel][f % STATUS_KEPT] != f) continue;
      steps = {steps, $sformatf(" %0d", status_seen[channel][f % STATUS_KEPT][23:16])};
      if (status_frame[channel][(f - 1) % STATUS_KEPT] == f - 1 &&
          status_seen[channel][f % STATUS_KEPT][23:16] != status_seen[channel][(f - 1) % STATUS_KEPT][23:16]) moves++;
    end
    return moves;
  endfunction

  // Lane 0 is acquired at read delay 8, the largest that acquisition gives. Once channel 0's level loop
  // runs, lane 0's clock drifts across a core edge toward earlier edges, about 900 cycles later, which
  // leaves one more word in its buffer. The buffer must keep that word, so the lane stays aligned and
  // the loop keeps stepping. The setpoint is well below the frame power, so the loop steps down at
  // every frame.
  task automatic drift_at_highest_delay();
    int crossed;
    int moves;
    string steps;
    note("lane 0 at read delay 8 drifts across a core edge toward earlier edges");
    restart_with_lanes_behind(7);
    reg_write(channel_address(0, CH_SETPOINT), 'h0400);
    reg_write(channel_address(0, CH_CTRL), 'h1);
    lane_drift_step[0] = -0.00011;
    lane_drift_cycles[0] = 1200;
    crossed = int'((edge_count + 1200 - marker_origin) / 256) + 1;
    expect_read(REG_DSK_DELAY, 'h1118, "DSK_DELAY with lanes 1 to 3 seven samples behind lane 0");
    expect_read(channel_address(0, CH_LANE_ERRORS), 0, "ch0 LANE_ERRORS after lane 0 drifted across a core edge at read delay 8");
    check_dsk_ctrl('h10FF);
    expect_read(channel_address(0, CH_STATUS), 'h0003, "ch0 STATUS after lane 0 drifted across a core edge at read delay 8");
    drain_responses();
    moves = status_step_moves(0, crossed, current_frame() - 1, steps);
    note($sformatf("ch0 gain steps from frame %0d on:%s", crossed, steps));
    if (moves < 3) fail($sformatf("ch0 level loop stepped in %0d frames after lane 0 crossed a core edge (steps%s)", moves, steps));
  endtask

  // Lanes 1 to 3 nine and then eight samples behind lane 0 would need read delays of 10 and 9 on lane 0,
  // beyond the buffer's margin for drift. Each acquisition marks lane 0 out of range and retries every
  // frame, and at delay 10 lane 0 also drifts across a core edge. Lane 0 then rejoins seven samples
  // ahead, and the acquisition that has waited completes with no new request.
  task automatic acquisition_beyond_range();
    int frame;
    for (int behind = 9; behind >= 8; behind--) begin
      note($sformatf("lanes 1 to 3 %0d samples behind lane 0 are acquired", behind));
      for (int c = 0; c < CHANNELS; c++) lane_force[c] = 2;
      restart_with_lanes_behind(behind);
      if (behind == 9) begin
        lane_drift_step[0] = -0.00011;
        lane_drift_cycles[0] = 1200;
      end
      expect_read(REG_DSK_CTRL, 'h210F, $sformatf("DSK_CTRL while lane 0 needs read delay %0d", behind + 1));
      if (behind == 9) expect_read(channel_address(0, CH_LANE_ERRORS), 0, "ch0 LANE_ERRORS after lane 0 drifted across a core edge, out of range");
    end

    note("lane 0 rejoins seven samples ahead of the others");
    assert_lane(0);
    wait_edges(300);
    lane_delay[0] = 6;
    release_lane_after_marker(0, edge_count + 4, frame);
    wait_frames(4);
    for (int c = 0; c < CHANNELS; c++) lane_force[c] = 0;
    check_dsk_ctrl('h10FF);
    expect_read(REG_DSK_DELAY, 'h1118, "DSK_DELAY once lane 0 is back within read delay 8");
    check_lane_errors();
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic, with a transfer in the first accepted cycle

  task automatic run_reset();
    logic [23:0] words [$];
    int tag;
    int frame;
    int index;
    longint target;
    watchdog_cycles = 60000;
    start_block();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(channel_address(c, CH_LOOP_THRESH), 0);
      reg_write(channel_address(c, CH_CTRL), 'h1);
    end
    wait_frames(3);

    // lane resets: mid-frame, and one just after a feedback marker closed a frame
    for (int k = 0; k < CHANNELS; k++) begin
      frame = current_frame();
      index = frame % FRAMES_KEPT;
      if (k == 2) begin
        while (frames[k][index].lane_mark_edge < 0) @(bench_tick);
        wait_edges(12);
      end else begin
        wait_until_edge(marker_edge(frame) + 140);
      end
      note($sformatf("lane %0d reset alone", k));
      assert_lane(k);
      wait_edges(150 + 60 * k);
      release_lane(k, edge_count + 4);
      wait_frames(4);
    end
    check_gain_step(1);

    // core reset alone, held 1008 cycles, with a packet header in the first accepted slot
    assert_core();
    wait_edges(1008);
    frame = int'((edge_count + 8 - marker_origin) / 256) + 1;
    tag = take_tag();
    read_packet(tag, REG_ID, words);
    expect_response(tag);
    foreach (words[i]) packet_queue.push_back(words[i]);
    words_pushed += 3;
    release_core(marker_edge(frame));
    wait_edges(3);
    if (words_sent != words_pushed - 2 || last_sent_edge != marker_edge(frame))
      fail("the first accepted forward slot after the core reset did not carry the header");
    await_response(tag, 'hA1C4, "ID read from the first slot after a core reset");
    wait_frames(1);
    check_dsk_ctrl('h10FF);

    // core reset alone with a sample in the first accepted slot
    assert_core();
    wait_edges(300 + $urandom_range(40, 0));
    target = marker_edge(current_frame() + 1) + 100;
    release_core(target);
    wait_frames(4);
    check_dsk_ctrl('h10FF);
    check_lane_errors();
    aligned_after_lane_reset();
  endtask

  // Lane reset asserted half a cycle after core edge `at_edge`, so that the core synchronizer takes it at a
  // known edge
  task automatic assert_lane_after(input int channel, input longint at_edge);
    wait_until_edge(at_edge);
    #(period / 2.0);
    lane_rst_n[channel] = 1'b0;
    stall_total[channel] = 0;
    down_log[channel].push_back('{assert_edge: edge_count, release_edge: NEVER});
  endtask

  // Lane resets a few cycles ahead of a forward marker, and ahead of a STATUS or DSK_CTRL read whose check
  // word rides in that marker slot. Lanes 3 to 1 go down 3 to 8 cycles before the marker, and lane 0 so that
  // it stops being live just before the read. A lane that is not live must never be reported aligned,
  // which the status word and read checks enforce; here they meet the cycles where the two bits part.
  task automatic aligned_after_lane_reset();
    int base;
    int frame;
    int tag [2];
    int joined [2];
    int lead [CHANNELS];
    int address;
    int index;
    logic [23:0] words [$];
    logic [27:0] word;
    string label;
    base = current_frame() + 3;
    for (int round = 0; round < 2; round++) begin
      frame = base + 5 * round;
      wait_until_edge(marker_edge(frame - 3) + 8);
      address = (round == 0) ? channel_address(0, CH_STATUS) : REG_DSK_CTRL;
      tag[round] = take_tag();
      read_packet(tag[round], address, words);
      expect_response(tag[round]);
      foreach (words[i]) packet_queue.push_back(words[i]);
      words_pushed += 3;
      for (int c = 1; c < CHANNELS; c++) lead[c] = 3 + 3 * round + (3 - c);
      lead[0] = (round == 0) ? 0 : 2;
      note($sformatf("lane resets %0d %0d %0d %0d cycles before the marker of frame %0d, with a read of %04h", lead[0], lead[1],
                     lead[2], lead[3], frame, address));

      // every lane aligned in the frame before
      wait_until_edge(marker_edge(frame - 1) + LATENCY + 1);
      for (int c = 0; c < CHANNELS; c++) begin
        index = (frame - 1) % STATUS_KEPT;
        if (status_frame[c][index] == frame - 1 && status_seen[c][index][1:0] != 2'b11)
          fail($sformatf("ch%0d status word %07h in frame %0d, before its lane reset, is not live and aligned", c,
                         status_seen[c][index], frame - 1));
      end

      for (int k = 8; k >= 0; k--) begin
        for (int c = 0; c < CHANNELS; c++) if (lead[c] == k) assert_lane_after(c, marker_edge(frame) - k);
      end
      for (int c = 0; c < CHANNELS; c++) release_lane_after_marker(c, marker_edge(frame) + 16, joined[round]);
    end

    // each lane back, live from the frame after its release and aligned two frames later
    wait_until_edge(marker_edge(joined[1] + 3) + LATENCY + 2);
    for (int round = 0; round < 2; round++) begin
      label = (round == 0) ? "ch0 STATUS" : "DSK_CTRL";
      await_response(tag[round], -1, label);
      note($sformatf("%s read %04h while its lanes went down", label, response_data[tag[round]]));
      for (int c = 0; c < CHANNELS; c++) begin
        for (int j = 1; j <= 3; j += 2) begin
          index = (joined[round] + j) % STATUS_KEPT;
          if (status_frame[c][index] != joined[round] + j) continue;
          word = status_seen[c][index];
          if (word[0] != 1'b1 || word[1] != (j == 3))
            fail($sformatf("ch%0d status of frame %0d shows live %0d aligned %0d, expected 1 %0d (lane released for frame %0d)",
                           c, joined[round] + j, word[0], word[1], j == 3, joined[round]));
          else checks++;
        end
      end
    end
    check_dsk_ctrl('h10FF);
  endtask

  // ---------------------------------------------------------------------------
  // Adaptation: complex loop gains, linear and cubic amplifiers, a lane reset in a capture

  task automatic run_adaptation();
    int updates;
    int discarded;
    int start_updates;
    int frame;
    int updates_after;
    int discarded_after;
    watchdog_cycles = 240000;
    set_lane(0, 3, 1.0, 60.0, -2.5e-8);
    set_lane(1, 4, 0.9, 10.0, 0.0);
    set_lane(2, 5, 0.9, 120.0, 0.0);
    set_lane(3, 6, 1.0, -35.0, -3.0e-8);
    // the cubic lanes get traffic with a spread envelope, which the engine needs to tell the cubic term
    // from a gain change
    for (int c = 0; c < CHANNELS; c += 3) begin
      signal_mode[c] = 2;
      signal_amplitude[c] = 800;
    end
    start_block();
    // coefficients that small leave the DAC unchanged, so the linear channels are checked through
    // their registers with the canceller off
    reg_write(channel_address(0, CH_CTRL), 'h8);
    reg_write(channel_address(3, CH_CTRL), 'h8);
    adapt_channel(1, 0, 3, 3);
    expect_linear_result(1);
    adapt_channel(2, 0, 3, 3);
    expect_linear_result(2);
    // channel 0's step is read by its canceller in every cycle while written
    reg_write(coefficient_address(0, 224, 0), -9000);
    adapt_channel(3, 0, 3, 4);
    expect_cubic_result(3);
    check_coefficient(0, 224);

    // a lane reset held through a capture of its channel, then another channel adapts. The engine starts
    // its next capture at the first feedback marker after an update, so the reset falls half a frame
    // after that marker.
    read_adapt_stat(updates, discarded);
    start_updates = updates_landed(0);
    reg_write(REG_ADAPT_CTRL, 'h01);
    wait_until_updates(0, start_updates + 1, 8);
    frame = current_frame();
    if (edge_count - marker_edge(frame) > 20) frame++;
    wait_until_edge(marker_edge(frame) + 150);
    assert_lane(0);
    wait_frames(1);
    start_updates = updates_landed(3);
    reg_write(REG_ADAPT_CTRL, 'h07);
    check_coefficient(3, 224);
    release_lane(0, edge_count + 4);
    check_coefficient(3, 224);
    if (updates_landed(3) - start_updates < 2)
      fail($sformatf("channel 3 got %0d updates after the lane reset on channel 0", updates_landed(3) - start_updates));
    start_updates = discarded;
    read_adapt_stat(updates, discarded);
    note($sformatf("ADAPT_STAT %0d updates, %0d discarded; reached the DAC %0d %0d %0d %0d", updates, discarded,
                   updates_landed(0), updates_landed(1), updates_landed(2), updates_landed(3)));
    if (discarded == start_updates) fail("no capture was counted as discarded, though a lane reset cut one short");

    // traffic so small that S_6 is zero: every capture of channel 1 counts as discarded
    signal_amplitude[1] = 20;
    reg_write(REG_ADAPT_CTRL, 'h03);
    wait_frames(1);
    read_adapt_stat(updates, discarded);
    wait_frames(3);
    read_adapt_stat(updates_after, discarded_after);
    if (updates_after != updates) fail($sformatf("%0d updates sent from captures with S_6 = 0", (updates_after - updates) & 'hFF));
    if (((discarded_after - discarded) & 'hFF) < 2)
      fail($sformatf("only %0d captures with S_6 = 0 counted as discarded", (discarded_after - discarded) & 'hFF));
    signal_amplitude[1] = 1970;

    // channel 2 at the engine's limits, with mu = 0. A loop gain of 3 saturates g and e upward, so every
    // update is -32767 on the real part, which ends at -32768 after two.
    reg_write(REG_ADAPT_CTRL, 'h00);
    set_lane(2, 5, 3.0, 0.0, 0.0);
    signal_mode[2] = 2;
    signal_amplitude[2] = 400;
    adapt_blind(2, 'h05);
    expect_read(coefficient_address(2, 224, 0), 'h8000, "ch2 coefficient real part after updates of -32767");
    check_coefficient(2, 224);

    // a compressor behind a loop gain of 2.2, with c = (-32768, -32768) and the canceller on, saturates e
    // downward on both parts, so every update is (32767, 32767)
    set_lane(2, 5, 2.2, 0.0, -2.5e-7);
    signal_amplitude[2] = 500;
    reg_write(coefficient_address(2, 224, 0), -32768);
    reg_write(coefficient_address(2, 224, 1), -32768);
    reg_write(channel_address(2, CH_CTRL), 'h8);
    expect_saturated_updates(2);
    reg_write(channel_address(2, CH_CTRL), 'h0);
    check_coefficient(2, 224);

    // a strong compressor at unity gain gives updates above 0 on the real part, which stays at 32767
    set_lane(2, 5, 1.0, 0.0, -2.5e-7);
    signal_amplitude[2] = 400;
    wait_frames(1);
    reg_write(coefficient_address(2, 224, 0), 32767);
    adapt_blind(2, 'h05);
    expect_read(coefficient_address(2, 224, 0), 'h7FFF, "ch2 coefficient real part saturated by updates above 0");
    check_coefficient(2, 224);

    adapt_low_level();
    check_lane_errors();
  endtask

  // The DAC hardly tells -1 from 0 or 32766 from 32767, and several pending updates of (32767, 32767) explain
  // the same samples, so it cannot say how many updates landed. We stop the engine with the next packet,
  // before a bank is free for a third capture, take the count from ADAPT_STAT and read the coefficient.
  task automatic expect_saturated_updates(input int channel);
    int start;
    int updates;
    int discarded;
    int count;
    int expected;
    read_adapt_stat(start, discarded);
    reg_write(REG_ADAPT_CTRL, 1 | (channel << 1));
    reg_write(REG_ADAPT_CTRL, 'h00);
    wait_frames(6);
    read_adapt_stat(updates, discarded);
    count = (updates - start) & 'hFF;
    if (count < 1 || count > 2) begin
      fail($sformatf("ch%0d got %0d updates from captures at c = (-32768, -32768), expected 1 or 2", channel, count));
      return;
    end
    expected = -32768;
    repeat (count) expected = int'(saturate(expected + 32767, 16));
    expect_read(coefficient_address(channel, 224, 0), expected & 'hFFFF,
                $sformatf("ch%0d coefficient real part after %0d updates of 32767", channel, count));
    expect_read(coefficient_address(channel, 224, 1), expected & 'hFFFF,
                $sformatf("ch%0d coefficient imaginary part after %0d updates of 32767", channel, count));
    drain_responses();
  endtask

  // Lets the engine send at least two updates to a channel whose canceller is off, counted in ADAPT_STAT
  task automatic adapt_blind(input int channel, input int setting);
    int start;
    int updates;
    int discarded;
    longint limit;
    read_adapt_stat(start, discarded);
    reg_write(REG_ADAPT_CTRL, setting);
    limit = edge_count + 12 * 256;
    updates = start;
    while (((updates - start) & 'hFF) < 2 && edge_count < limit) read_adapt_stat(updates, discarded);
    reg_write(REG_ADAPT_CTRL, 'h00);
    wait_frames(1);
    if (((updates - start) & 'hFF) < 2) fail($sformatf("ch%0d got %0d updates, expected at least 2", channel, (updates - start) & 'hFF));
  endtask

  // ---------------------------------------------------------------------------
  // Captures against read responses on the up chain, and channel changes

  task automatic run_capture();
    int start_updates;
    watchdog_cycles = 70000;
    set_lane(0, 3, 0.9, 0.0, 0.0);
    set_lane(1, 4, 1.0, 30.0, -3.0e-8);
    set_lane(2, 5, 1.0, -60.0, -3.5e-8);
    set_lane(3, 6, 1.0, 100.0, -2.5e-8);
    for (int c = 1; c < CHANNELS; c++) begin
      signal_mode[c] = 2;
      signal_amplitude[c] = 800;
    end
    start_block();
    for (int c = 1; c < CHANNELS; c++) reg_write(channel_address(c, CH_CTRL), 'h8);
    reg_write(coefficient_address(1, 224, 0), 1500);
    // channel 2's pairs pass channel 1 and channel 0 while channel 1 answers reads
    reg_write(REG_ADAPT_CTRL, 'h05);
    repeat (2) begin
      expect_read(channel_address(1, CH_STATUS), 'h0003, "ch1 STATUS during captures");
      check_coefficient(1, 224);
      expect_read(channel_address(1, CH_SETPOINT), 'h1000, "ch1 SETPOINT during captures");
      check_gain_step(1);
    end
    if (updates_landed(2) < 3) fail($sformatf("only %0d updates reached channel 2", updates_landed(2)));
    // channel 3, then channel 1 at the next packet
    reg_write(REG_ADAPT_CTRL, 'h07);
    expect_read(channel_address(2, CH_STATUS), 'h0003, "ch2 STATUS");
    reg_write(REG_ADAPT_CTRL, 'h03);
    start_updates = updates_landed(1);
    repeat (2) begin
      check_coefficient(3, 224);
      expect_read(channel_address(0, CH_STATUS), 'h0003, "ch0 STATUS during captures");
      expect_read(channel_address(2, CH_LOOP_THRESH), 'h0400, "ch2 LOOP_THRESH during captures");
    end
    if (updates_landed(1) - start_updates < 3) fail($sformatf("only %0d updates reached channel 1", updates_landed(1) - start_updates));
    // the engine moves from channel 1 to channel 3 and back
    reg_write(REG_ADAPT_CTRL, 'h07);
    start_updates = updates_landed(3);
    repeat (2) check_coefficient(1, 224);
    if (updates_landed(3) - start_updates < 2) fail($sformatf("only %0d updates reached channel 3", updates_landed(3) - start_updates));
    check_lane_errors();
  endtask

  // ---------------------------------------------------------------------------
  // Detector: a bin over its threshold freezes the loop

  task automatic run_detector();
    int threshold;
    int tone_peak;
    int noise_peak;
    int frame;
    int index;
    int biggest;
    watchdog_cycles = 50000;
    signal_mode[0] = 1;
    signal_mode[1] = 1;
    tone_bin[1] = 5;
    start_block();
    frame = current_frame() - 1;
    tone_peak = 0;
    noise_peak = 0;
    for (int j = frame - 3; j <= frame; j++) begin
      index = j % FRAMES_KEPT;
      biggest = 0;
      for (int k = 0; k < DETECTOR_BINS; k++) if (frames[0][index].bin_power[k] > biggest) biggest = frames[0][index].bin_power[k];
      if (j % 2 == 0 && biggest > tone_peak) tone_peak = biggest;
      if (j % 2 == 1 && biggest > noise_peak) noise_peak = biggest;
    end
    threshold = (tone_peak + noise_peak) / 2;
    note($sformatf("ch0 detector: tone frames peak %0d, noise frames peak %0d, threshold %0d", tone_peak, noise_peak, threshold));
    if (tone_peak <= noise_peak + 4) fail("tone frames do not stand out in the detector model");
    for (int c = 0; c < 2; c++) begin
      reg_write(channel_address(c, CH_LOOP_THRESH), 0);
      reg_write(channel_address(c, CH_DET_THRESH), threshold);
    end
    reg_write(channel_address(0, CH_CTRL), 'h5);
    // channel 1 runs its loop first and gets its detector in mid-frame
    reg_write(channel_address(1, CH_CTRL), 'h1);
    wait_until_edge(marker_edge(current_frame()) + 100);
    reg_write(channel_address(1, CH_CTRL), 'h5);
    check_detector_bin(0, tone_bin[0]);
    check_detector_bin(0, 5);
    check_detector_bin(1, tone_bin[1]);
    expect_read_masked(channel_address(1, CH_STATUS), 'h0003, 'hFFFB, "ch1 STATUS apart from frozen");
    check_gain_step(0);
    check_gain_step(1);
    // detector off again on channel 0
    reg_write(channel_address(0, CH_CTRL), 'h1);
    wait_frames(3);
    check_gain_step(0);
    check_frame_power(0);
    check_lane_errors();
  endtask

  // ---------------------------------------------------------------------------
  // Limits: gain step at STEP_MIN and STEP_MAX, manual mode, loop delay at and outside its range

  task automatic run_limits();
    int delay;
    int updates;
    int discarded;
    int updates_after;
    int discarded_after;
    int targets [5];
    int faults [5];
    watchdog_cycles = 75000;
    set_lane(0, 3, 1.0, 40.0, -3.0e-8);
    signal_mode[0] = 2;
    signal_amplitude[0] = 800;
    start_block();

    // gain step limits and manual mode
    reg_write(channel_address(1, CH_SETPOINT), 'hFFFF);
    reg_write(channel_address(1, CH_LOOP_THRESH), 0);
    reg_write(channel_address(1, CH_STEP_MAX), 228);
    reg_write(channel_address(1, CH_CTRL), 'h1);
    reg_write(channel_address(2, CH_SETPOINT), 'hFFFF);
    reg_write(channel_address(2, CH_LOOP_THRESH), 0);
    reg_write(channel_address(2, CH_CTRL), 'h3);
    reg_write(channel_address(3, CH_SETPOINT), frames[3][(current_frame() - 2) % FRAMES_KEPT].power + 300);
    reg_write(channel_address(3, CH_CTRL), 'h1);
    expect_read(channel_address(1, CH_GAIN_STEP), 228, "ch1 GAIN_STEP at STEP_MAX");
    reg_write(channel_address(1, CH_STEP_MIN), 220);
    reg_write(channel_address(1, CH_SETPOINT), 0);
    reg_write(channel_address(2, CH_GAIN_STEP), 230);
    reg_write(channel_address(3, CH_GAIN_STEP), 226);
    expect_read(channel_address(2, CH_GAIN_STEP), 230, "ch2 GAIN_STEP in manual mode");
    check_gain_step(3);
    wait_frames(2);
    expect_read(channel_address(1, CH_GAIN_STEP), 220, "ch1 GAIN_STEP at STEP_MIN");

    // loop delay: every channel measures the same T with the lanes aligned
    read_loop_delay(0, delay);
    if (delay[15:8] != 0 || delay < LOOP_DELAY_MIN || delay > LOOP_DELAY_MAX) fail($sformatf("LOOP_DELAY %04h after reset", delay));
    for (int c = 1; c < CHANNELS; c++) expect_read(channel_address(c, CH_LOOP_DELAY), delay, $sformatf("ch%0d LOOP_DELAY", c));

    // adaptation holds while the loop delay is out of range
    reg_write(channel_address(0, CH_CTRL), 'h8);
    reg_write(REG_ADAPT_CTRL, 'h01);
    wait_until_updates(0, 1, 8);
    delay_fault_expect[0] = -1;
    reg_write(channel_address(0, CH_LOOP_OFFSET), (3 - delay) & 'hFF);
    wait_frames(2);
    delay_fault_expect[0] = 1;
    expect_read(channel_address(0, CH_LOOP_DELAY), 'h103, "ch0 LOOP_DELAY at T = 3");
    expect_read(channel_address(0, CH_STATUS), 'h13, "ch0 STATUS at T = 3");
    read_adapt_stat(updates, discarded);
    wait_frames(4);
    read_adapt_stat(updates_after, discarded_after);
    if (updates_after != updates) fail($sformatf("%0d updates sent while no pair was usable", updates_after - updates));
    reg_write(REG_ADAPT_CTRL, 'h00);

    // both ends of the working range and beyond
    targets = '{4, 250, 251, 0, 255};
    faults = '{0, 0, 1, 1, 1};
    for (int i = 0; i < 5; i++) begin
      delay_fault_expect[0] = -1;
      reg_write(channel_address(0, CH_LOOP_OFFSET), (targets[i] - delay) & 'hFF);
      wait_frames(1);
      delay_fault_expect[0] = faults[i];
      expect_read(channel_address(0, CH_LOOP_DELAY), (faults[i] << 8) | targets[i], $sformatf("ch0 LOOP_DELAY at T = %0d", targets[i]));
    end
    delay_fault_expect[0] = -1;
    reg_write(channel_address(0, CH_LOOP_OFFSET), 0);
    wait_frames(1);
    delay_fault_expect[0] = 0;
    expect_read(channel_address(0, CH_STATUS), 'h03, "ch0 STATUS back in range");
    updates = updates_landed(0);
    reg_write(REG_ADAPT_CTRL, 'h01);
    check_coefficient(0, 224);
    wait_frames(3);
    if (updates_landed(0) - updates < 2) fail($sformatf("only %0d updates after the loop delay came back in range", updates_landed(0) - updates));
    check_lane_errors();
  endtask

  // ---------------------------------------------------------------------------
  // Detector arithmetic: every bin of every channel read back, thresholds among the bin powers

  task automatic run_bins();
    int first_bin [CHANNELS];
    int low [CHANNELS];
    int bin;
    int blocks;
    int step_above;
    int step_below;
    int peak;
    watchdog_cycles = 150000;
    // gain 1 at 0 degrees returns half the DAC word exactly, which the boundary frames need
    for (int c = 0; c < CHANNELS; c++) begin
      set_lane(c, 3 + c, 1.0, 0.0, 0.0);
      lane_phase[c] = random_phase();
    end
    blocks = FRAME_LEN / DETECTOR_BINS;
    step_above = 768 / blocks;
    step_below = 1791 / blocks;
    filler_part = round_real($sqrt((1791 - (blocks - 1) * step_below + 0.5) * 65536.0 / 2.0));
    boundary_pairs(step_above * 65536, 1, above_i, above_q);
    boundary_pairs((step_below + 1) * 65536, 0, below_i, below_q);
    note($sformatf("%0d pairs just above %0d * 2^16, %0d just below %0d * 2^16", above_i.size(), step_above,
                   below_i.size(), step_below + 1));
    if (above_i.size() < 4 || below_i.size() < 4) fail("too few boundary pairs");
    if (DETECTOR_BINS % 4 != 0 || DETECTOR_BINS > MAX_BINS) fail($sformatf("no boundary frames for %0d bins", DETECTOR_BINS));
    start_block();
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_CTRL), 'h4);
    wait_frames(1);

    // random traffic
    note("random traffic, every bin of every channel");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < DETECTOR_BINS; k++) check_detector_bin_exact(c, k);
    end

    // a tone in a random bin with random amplitude and phase puts most of a frame in one bin and leaves the
    // others near zero, and the thresholds lie at 30 to 60 percent of the largest bin seen
    first_bin = '{3, 6, 1, 4};
    for (int c = 0; c < CHANNELS; c++) signal_mode[c] = 4;
    wait_frames(6);
    for (int c = 0; c < CHANNELS; c++) begin
      peak = 0;
      for (int j = current_frame() - 6; j < current_frame(); j++) begin
        for (int k = 0; k < DETECTOR_BINS; k++) begin
          if (frames[c][j % FRAMES_KEPT].frame == j && frames[c][j % FRAMES_KEPT].bin_power[k] > peak) peak = frames[c][j % FRAMES_KEPT].bin_power[k];
        end
      end
      low[c] = 1 + peak * (3 + c) / 10;
      note($sformatf("ch%0d tone frames peak at %0d, threshold %0d", c, peak, low[c]));
    end
    for (int round = 0; round < 3; round++) begin
      // a threshold among the bin powers, then the same with one high bit added, which no bin reaches
      note($sformatf("tone traffic, threshold round %0d", round));
      for (int c = 0; c < CHANNELS; c++) begin
        if (round == 0) reg_write(channel_address(c, CH_DET_THRESH), low[c]);
        else reg_write(channel_address(c, CH_DET_THRESH), low[c] | (1 << (4 * round + 4 + c)));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < 3; i++) begin
          bin = (round == 2 && i == 2) ? (first_bin[c] + 4) % DETECTOR_BINS : (first_bin[c] + 3 * round + i) % DETECTOR_BINS;
          check_detector_bin_exact(c, bin);
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_DET_THRESH), low[c] + 30);
    wait_frames(6);

    // each bin in turn at the truncation steps: DET_BIN is 3 in even frames and 6 in odd ones, and one
    // unit more or less in any block power moves it. The other bins stay near zero, so threshold 2 freezes
    // every frame and threshold 6 none.
    note("boundary traffic");
    for (int c = 0; c < CHANNELS; c++) signal_mode[c] = 3;
    for (int k = 0; k < DETECTOR_BINS; k++) begin
      for (int c = 0; c < CHANNELS; c++) boundary_bin[c] = k;
      if (k == 0 || k == DETECTOR_BINS / 2) begin
        for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_DET_THRESH), (k == 0) ? 2 : 6);
      end
      for (int c = 0; c < CHANNELS; c++) check_detector_bin_exact(c, k);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int j = current_frame() - 5; j < current_frame(); j++) begin
        if (frames[c][j % FRAMES_KEPT].frame == j && frames[c][j % FRAMES_KEPT].measured &&
            frames[c][j % FRAMES_KEPT].bin_power[DETECTOR_BINS - 1] != ((j % 2 == 0) ? 3 : 6))
          fail($sformatf("ch%0d boundary frame %0d gives DET_BIN[%0d] = %0d in the model", c, j, DETECTOR_BINS - 1,
                         frames[c][j % FRAMES_KEPT].bin_power[DETECTOR_BINS - 1]));
      end
    end
    check_lane_errors();
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient table: the canceller reads the coefficient of the step in use, at steps that differ from
  // 224 in each address bit, on every channel. Then every gain step in turn, with the output sum
  // saturating at one of them.

  task automatic run_coefficients();
    int steps [9];
    int value;
    watchdog_cycles = 310000;
    steps = '{224, 225, 226, 228, 232, 240, 192, 160, 96};
    start_block();
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_CTRL), 'hA);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 9; i++) begin
        value = ((i % 2 == 1) ? -1 : 1) * (2000 + 1700 * i + 400 * c);
        reg_write(coefficient_address(c, steps[i], 0), value);
      end
      reg_write(coefficient_address(c, steps[c + 1], 1), -3000 - 1100 * c);
      reg_write(coefficient_address(c, steps[8 - c], 1), 2500 + 900 * c);
    end
    // each channel holds a step for the next four writes, about twelve frames
    for (int i = 1; i < 9; i++) begin
      for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_GAIN_STEP), steps[i]);
    end
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_GAIN_STEP), 224);
    for (int c = 0; c < CHANNELS; c++) begin
      check_coefficient(c, steps[c + 1]);
      check_coefficient(c, steps[8 - c]);
      check_gain_step(c);
    end
    check_write_first(224);

    // gain table sweep, step s on channel s mod 4, with full-scale traffic. A coefficient of almost
    // one at step 255 takes the output sum past 14 bits in both directions.
    for (int c = 0; c < CHANNELS; c++) signal_amplitude[c] = 2047;
    reg_write(coefficient_address(3, 255, 0), 32767);
    for (int s = 0; s < 256; s++) step_samples[s] = 0;
    saturated = '{0, 0, 0, 0};
    for (int s = 0; s < 256; s++) reg_write(channel_address(s % CHANNELS, CH_GAIN_STEP), s);
    wait_frames(3);
    for (int s = 0; s < 256; s++) begin
      if (step_samples[s] < FRAME_LEN - 1) fail($sformatf("gain step %0d checked alone on %0d samples, fewer than a frame", s, step_samples[s]));
    end
    note($sformatf("output sums past 14 bits: I %0d high %0d low, Q %0d high %0d low", saturated[0], saturated[1],
                   saturated[2], saturated[3]));
    foreach (saturated[i]) if (saturated[i] == 0) fail("the sweep did not saturate the output in every direction");
    check_lane_errors();
  endtask

  // The canceller reads the step in use in every cycle, so a write to that step always meets a read of
  // it. Write first puts the new value on the same sample after the packet on every channel, apart from
  // the two cycles that each partition adds to the down chain. Nothing else may be waiting for the chain
  // or for a marker slot, so that every access goes out at the same point after its check word.
  // Channel c takes the new value from the forward sample that follows the check word by 6 + 2c cycles.
  // A sample that gives one word with either value cannot show this, so only the samples that differ
  // are held against that point.
  task automatic check_write_first(input int step);
    int value;
    longint shown;
    longint last_old;
    longint landing;
    longint latest_old;
    longint earliest_new;
    drain_responses();
    for (int c = 0; c < CHANNELS; c++) begin
      value = -30000 + 1500 * c;
      probe_step[c] = step;
      probe_before[c] = committed_view(c, step);
      probe_after[c] = probe_before[c];
      probe_after[c].re = value;
      probe_last_before[c] = -1;
      probe_first_after[c] = -1;
      probe_on[c] = 1;
      reg_write(coefficient_address(c, step, 0), value);
      probe_sent[c] = last_sent_edge;
    end
    wait_edges(LAND_CYCLES);
    for (int c = 0; c < CHANNELS; c++) probe_on[c] = 0;

    latest_old = -NEVER;
    earliest_new = NEVER;
    for (int c = 0; c < CHANNELS; c++) begin
      if (probe_first_after[c] < 0) begin
        fail($sformatf("ch%0d never showed coefficient %0d of step %0d at the DAC", c, probe_after[c].re, step));
        return;
      end
      shown = probe_first_after[c] - probe_sent[c];
      last_old = (probe_last_before[c] < 0) ? -NEVER : probe_last_before[c] - probe_sent[c];
      note($sformatf("ch%0d: write to step %0d in use shows %0d cycles after its check word, the old value last at %0d",
                     c, step, shown, last_old));
      if (last_old > shown) fail($sformatf("ch%0d showed the old coefficient of step %0d after the new one", c, step));
      landing = LATENCY + COEFFICIENT_LANDING + 2 * c;
      if (shown < landing || last_old >= landing)
        fail($sformatf("ch%0d: write to step %0d in use shows %0d cycles after its check word and the old value last at %0d, specified %0d and %0d",
                       c, step, shown, last_old, landing, landing - 1));
      if (last_old - 2 * c > latest_old) latest_old = last_old - 2 * c;
      if (shown - 2 * c < earliest_new) earliest_new = shown - 2 * c;
    end
    if (latest_old >= earliest_new)
      fail("writes to the step in use do not show at the same sample on every channel, two cycles apart per partition");
  endtask

  // ---------------------------------------------------------------------------
  // Lane mask and rejoining: each lane in turn comes back too late, is left out of the mask, and joins
  // from outside it

  task automatic run_lanes();
    int delays [CHANNELS];
    int base [CHANNELS];
    int shifts [CHANNELS];
    int others;
    int frame;
    watchdog_cycles = 120000;
    // Marker offsets 2 3 2 3 put the reference at 4. Moving lane 0 or 2 seven samples later, or lane 1 or
    // 3 six, puts the latest marker at 9, so the others need delays of 7 and 8, the most the range allows.
    // Every change on the other lanes is then 6 up and 6 down, which sets bit 2 on lane 3.
    base = '{3, 4, 3, 4};
    shifts = '{7, 6, 7, 6};
    for (int c = 0; c < CHANNELS; c++) begin
      set_lane(c, base[c], 0.9, 25.0 + 50.0 * c, 0.0);
      lane_phase[c] = random_phase();
    end
    start_block();
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_CTRL), 'h4);
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 'hF, 0, 1, delays);
    for (int k = 0; k < CHANNELS; k++) begin
      others = 'hF & ~(1 << k);
      note($sformatf("lane %0d rejoins %0d samples late", k, shifts[k]));
      lane_force[k] = 2;
      assert_lane(k);
      wait_edges(200);
      lane_delay[k] = base[k] + shifts[k];
      wait_edges(100);
      release_lane(k, edge_count + 4);
      wait_frames(3);
      check_dsk_ctrl(dsk_word('hF, others, 1 << k, 1));
      expect_read(channel_address(k, CH_STATUS), 'h0001, $sformatf("ch%0d STATUS out of range", k));

      // every lane acquired again: the late lane sets the reference and the others stall
      reg_write(REG_DSK_CTRL, 1);
      wait_frames(2);
      check_dsk_ctrl('h10FF);
      check_dsk_delay('hF, 'hF, 1, 1, delays);

      // lane k left out of the mask: the others set the reference and take back their stalls, and
      // lane k, live, cannot reach it
      reg_write(REG_LANE_MASK, others);
      reg_write(REG_DSK_CTRL, 1);
      wait_frames(2);
      check_dsk_ctrl(dsk_word('hF, others, 1 << k, 1));
      check_dsk_delay(others, others, 1, 1, delays);

      // lane k in reset outside the mask does not hold up an acquisition
      assert_lane(k);
      lane_delay[k] = base[k];
      reg_write(REG_DSK_CTRL, 1);
      wait_frames(2);
      check_dsk_ctrl(dsk_word(others, others, 0, 1));
      check_dsk_delay(others, others, 1, 1, delays);

      // lane k joins from outside the mask with a delay of 1 or 2
      release_lane_after_marker(k, edge_count + 4, frame);
      expect_onset(k, frame);
      lane_force[k] = 0;
      check_dsk_ctrl('h10FF);
      check_dsk_delay('hF, 1 << k, 0, -1, delays);
      reg_write(REG_LANE_MASK, 'hF);
    end

    // lanes 12 samples apart: the acquisition marks the early lanes out of range and retries every frame
    note("lane 0 comes back 12 samples late and every lane is acquired again");
    for (int c = 0; c < CHANNELS; c++) lane_force[c] = 2;
    assert_lane(0);
    wait_edges(200);
    lane_delay[0] = base[0] + 12;
    wait_edges(100);
    release_lane(0, edge_count + 4);
    wait_frames(2);
    reg_write(REG_DSK_CTRL, 1);
    wait_frames(1);
    expect_read_masked(REG_DSK_CTRL, 'h2E0F, 'h2F0F, "DSK_CTRL while lanes 12 samples apart are acquired");

    // lane 1 drops out while the retry records markers, and lane 0 returns to its place; the
    // acquisition waits for both and then lines every lane up
    wait_until_edge(marker_edge(current_frame() + 1) + 140);
    assert_lane(1);
    assert_lane(0);
    lane_delay[0] = base[0];
    wait_edges(300);
    expect_read_masked(REG_DSK_CTRL, 'h200C, 'h200F, "DSK_CTRL with lanes 0 and 1 in reset");
    release_lane_after_marker(0, edge_count + 4, frame);
    release_lane_after_marker(1, edge_count + 4, frame);
    wait_frames(4);
    for (int c = 0; c < CHANNELS; c++) lane_force[c] = 0;
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 'hF, 1, 1, delays);
    check_lane_errors();
    for (int c = 0; c < CHANNELS; c++) check_frame_power(c);
    for (int c = 0; c < CHANNELS; c++) check_detector_bin_exact(c, (2 * c + 1) % DETECTOR_BINS);
  endtask

  // ---------------------------------------------------------------------------
  // A converter clock that stops: the buffer runs empty, nothing stale is taken, and a lane reset recovers
  // the lane, once with the clock back and once asserted and released while it is still stopped

  task automatic run_clock_loss();
    int delays [CHANNELS];
    int previous [CHANNELS];
    int kept_bins [MAX_BINS];
    int bin;
    int power;
    int frame;
    int index;
    int data;
    int others;
    watchdog_cycles = 120000;
    start_block();
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_address(c, CH_CTRL), 'h4);
    check_dsk_delay('hF, 'hF, 0, 1, delays);
    for (int k = 0; k < CHANNELS; k++) begin
      others = 'hF & ~(1 << k);
      previous = delays;
      frame = current_frame() + 1;
      wait_until_edge(marker_edge(frame) + 128);
      index = (frame - 1) % FRAMES_KEPT;
      if (frames[k][index].frame != frame - 1 || !frames[k][index].measured) fail($sformatf("ch%0d frame %0d not complete in the model", k, frame - 1));
      power = frames[k][index].power;
      kept_bins = frames[k][index].bin_power;
      note($sformatf("lane %0d clock stops in frame %0d", k, frame));
      lane_force[k] = 1;
      lane_stopped[k] = 1;
      wait_frames(1);
      // no word arrives, so the frame before the stop stays the last complete one
      expect_read(channel_address(k, CH_FRAME_POWER), power, $sformatf("ch%0d FRAME_POWER with its lane clock stopped", k));
      bin = k % DETECTOR_BINS;
      expect_read(channel_address(k, CH_DET_BIN + bin), kept_bins[bin], $sformatf("ch%0d DET_BIN[%0d] with its lane clock stopped", k, bin));
      bin = DETECTOR_BINS - 1 - bin;
      expect_read(channel_address(k, CH_DET_BIN + bin), kept_bins[bin], $sformatf("ch%0d DET_BIN[%0d] with its lane clock stopped", k, bin));
      // the buffer has been empty in every cycle since the last word, which is one run
      reg_read(channel_address(k, CH_LANE_ERRORS), data);
      if (data != 1) fail($sformatf("ch%0d LANE_ERRORS %0d after its buffer ran empty once, expected 1", k, data));
      if (k % 2 == 0) begin
        note($sformatf("lane %0d clock back, then a lane reset", k));
        lane_stopped[k] = 0;
        wait_frames(2);
        assert_lane(k);
        wait_edges(300);
        release_lane_after_marker(k, edge_count + 4, frame);
      end else begin
        note($sformatf("lane %0d reset and released with its clock stopped", k));
        assert_lane_now(k);
        wait_edges(200);
        lane_rst_n[k] = 1'b1;
        wait_frames(1);
        // no word has crossed since the reset, so the lane is not live
        expect_read_masked(channel_address(k, CH_STATUS), 'h0000, 'h0003, $sformatf("ch%0d STATUS released with its clock stopped", k));
        check_dsk_ctrl(dsk_word(others, others, 0, 1));
        restart_lane_after_marker(k, edge_count + 4, frame);
      end
      expect_onset(k, frame);
      lane_force[k] = 0;
      reg_write(channel_address(k, CH_LANE_ERRORS), 0);
      check_dsk_ctrl('h10FF);
      check_dsk_delay('hF, 1 << k, 0, -1, delays);
      if (delays[k] != previous[k]) fail($sformatf("lane %0d rejoined with delay %0d, had %0d", k, delays[k], previous[k]));
      check_frame_power(k);
      check_detector_bin_exact(k, (k + 3) % DETECTOR_BINS);
    end

    // the opposite fault: lane 2's clock gains sixteen cycles in 64 edges, which overflows its buffer
    note("lane 2 clock runs fast");
    previous = delays;
    lane_force[2] = 1;
    lane_delay[2] += 16;
    lane_drift_step[2] = -period / 4.0;
    lane_drift_cycles[2] = 64;
    wait_edges(100);
    reg_read(channel_address(2, CH_LANE_ERRORS), data);
    if (data == 0) fail("ch2 LANE_ERRORS 0 after its buffer overflowed");
    expect_read_masked(channel_address(2, CH_STATUS), 'h0000, 'h0002, "ch2 STATUS after its buffer overflowed");
    assert_lane(2);
    wait_edges(300);
    release_lane_after_marker(2, edge_count + 4, frame);
    expect_onset(2, frame);
    lane_force[2] = 0;
    reg_write(channel_address(2, CH_LANE_ERRORS), 0);
    check_dsk_ctrl('h10FF);
    check_dsk_delay('hF, 1 << 2, 0, -1, delays);
    if (delays[2] != previous[2]) fail($sformatf("lane 2 rejoined with delay %0d, had %0d", delays[2], previous[2]));
    check_lane_errors();
  endtask

  // ---------------------------------------------------------------------------
  // Adaptation at a low level: a linear amplifier at -9 dBFS, where a bias in the gain estimate shows in the
  // settled coefficient

  // Reads the coefficient `rounds` times while the engine adapts, and sums what was read. Each value must
  // be reachable by the pending updates and is then taken as the committed one. The real part is read one
  // read earlier than the imaginary part, so the candidates of 12 frames are kept, not 8.
  task automatic read_while_adapting(input int channel, input int step, input int rounds, output real sum_re,
                                     output real sum_im, output int updates);
    int start;
    int discarded;
    int re;
    int im;
    sum_re = 0.0;
    sum_im = 0.0;
    read_adapt_stat(start, discarded);
    repeat (rounds) begin
      reg_read(coefficient_address(channel, step, 0), re);
      re = sign16(re);
      if (!update_sums_reach(channel, step, 0, re))
        fail($sformatf("ch%0d coefficient %0d real part reads %0d, no sum of updates from %0d", channel, step, re,
                       coef_re[channel][step]));
      reg_read(coefficient_address(channel, step, 1), im);
      im = sign16(im);
      if (!update_sums_reach(channel, step, 1, im))
        fail($sformatf("ch%0d coefficient %0d imaginary part reads %0d, no sum of updates from %0d", channel, step, im,
                       coef_im[channel][step]));
      settle_from_readback(channel, step, re, im, 12);
      sum_re += re;
      sum_im += im;
    end
    read_adapt_stat(updates, discarded);
    updates = (updates - start) & 'hFF;
  endtask

  task automatic adapt_low_level();
    real sum_re;
    real sum_im;
    real mean_re;
    real mean_im;
    real magnitude;
    int updates;
    // complex rms 727, 9 dB under the 2048 of full scale
    set_lane(1, 4, 1.0, 50.0, 0.0);
    signal_mode[1] = 2;
    signal_amplitude[1] = 514;
    // At this level the coefficient moves a few DAC samples by one step at most, so which of the engine's
    // candidates landed cannot be told there. Channel 1 is checked through its coefficient reads instead.
    samples_unchecked[1] = 1;
    reg_write(coefficient_address(1, 224, 0), 0);
    reg_write(coefficient_address(1, 224, 1), 0);
    reg_write(channel_address(1, CH_CTRL), 'h8);
    reg_write(REG_ADAPT_CTRL, 'h03);

    // about 40 updates to settle, then about 120 in the window
    read_while_adapting(1, 224, 16, sum_re, sum_im, updates);
    note($sformatf("ch1: %0d updates to settle", updates));
    read_while_adapting(1, 224, 48, sum_re, sum_im, updates);
    reg_write(REG_ADAPT_CTRL, 'h00);
    mean_re = sum_re / 48;
    mean_im = sum_im / 48;
    magnitude = $sqrt(mean_re * mean_re + mean_im * mean_im);
    note($sformatf("ch1: mean coefficient (%0.1f, %0.1f) over 48 reads and %0d updates", mean_re, mean_im, updates));
    $display("FIGURE low_level_coefficient %0.1f", magnitude);

    // The reference model's adaptation study under these conditions (loop gain 0.25 at 50 degrees, -9 dBFS,
    // mu 0, 96 seeds), averaged over every 2.5th of updates 41 to 163 as these reads sample them, settles at
    // |c| 38 to 64 with g divided toward zero and at 0 to 30 with g rounded to nearest. The limit of 32 lies
    // between the two. It holds for this run's traffic and is not a bound of the design.
    if (magnitude > 32.0)
      fail($sformatf("ch1 mean coefficient %0.1f behind a linear amplifier at -9 dBFS, at most 32 on this traffic",
                     magnitude));
    if (updates < 100) fail($sformatf("ch1 got %0d updates in the window, expected at least 100", updates));
  endtask

  // Each run has a process of its own. Verilator inlines every task into the process that calls it,
  // and one process that called all twelve runs became a 32 MB C++ function that took about twelve
  // minutes to compile.
  bit selected_start;
  bit selected_done;

  function automatic bit known_test(input string name);
    case (name)
      "workload", "configuration", "deskew", "reset", "adaptation", "capture", "detector", "limits", "bins",
      "coefficients", "lanes", "clock_loss": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    wait (selected_start);
    if (test_name == "workload") begin
      run_workload();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "configuration") begin
      run_configuration();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "deskew") begin
      run_deskew();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "reset") begin
      run_reset();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "adaptation") begin
      run_adaptation();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "capture") begin
      run_capture();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "detector") begin
      run_detector();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "limits") begin
      run_limits();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "bins") begin
      run_bins();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "coefficients") begin
      run_coefficients();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "lanes") begin
      run_lanes();
      selected_done = 1;
    end
  end

  initial begin
    wait (selected_start);
    if (test_name == "clock_loss") begin
      run_clock_loss();
      selected_done = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    longint gain_sum;
    longint gain_moment;
    init_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("period_ns=%f", period)) period = 7.5;
    void'($urandom(seed));
    first_edge = 2.0 * period;
    if (gain_table[0] != 2486 || gain_table[224] != 32768 || gain_table[255] != 46822)
      fail($sformatf("gain table %0d %0d %0d", gain_table[0], gain_table[224], gain_table[255]));
    gain_sum = 0;
    gain_moment = 0;
    for (int s = 0; s < 256; s++) begin
      gain_sum += gain_table[s];
      gain_moment += longint'(s) * gain_table[s];
    end
    // sums of the reference model's table, which a wrong or swapped entry would change
    if (gain_sum != 3875695 || gain_moment != 708552354)
      fail($sformatf("gain table sums %0d and %0d, the model's are 3875695 and 708552354", gain_sum, gain_moment));
    $display("RUN test %s seed %0d period %0.3f ns", test_name, seed, period);
    watchdog_cycles = 60000;
    default_lanes();
    fork
      run_core_clock();
    join_none
    for (int c = 0; c < CHANNELS; c++) begin
      fork
        automatic int channel = c;
        run_lane_clock(channel);
      join_none
    end
    // the watchdog counts core edges, and time in case the clock stops
    fork
      begin
        while (edge_count < watchdog_cycles && $realtime < (watchdog_cycles + 1000) * period) #(100.0 * period);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
      end
    join_none
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    selected_start = 1;
    wait (selected_done);
    drain_responses();
    finish_bench();
  end

endmodule
