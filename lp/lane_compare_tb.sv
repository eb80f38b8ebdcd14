`timescale 1ns/1ps

module lane_compare_tb;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int LAGS = 3;
  localparam int MIN_LOAD_SPACING = 96;
  localparam int DRAIN_CYCLES = 8;
  localparam int PHASES = 3;
  localparam int DEFAULT_CYCLES = 100000;

  typedef enum int {
    PHASE_SPREAD,
    PHASE_SMALL,
    PHASE_TOUCHING
  } phase_t;

  typedef enum int {
    AMPLITUDE_FULL,
    AMPLITUDE_SMALL,
    AMPLITUDE_TINY,
    AMPLITUDE_EXTREME
  } amplitude_t;

  // clock, dwell enable and the lanes' root gate. The clock starts low without an event at time 0, so
  // that every simulator draws the same numbers.
  logic clk = 1'b0;
  logic rst_n;
  logic dwell_enable;
  logic gate_open;
  logic lane_clk;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // the gate's latch follows its enable while clk is low
  always_latch begin
    if (!clk)
      gate_open <= dwell_enable;
  end

  assign lane_clk = clk & gate_open;

  // hop and working code, in the predictor's and beam-state unit's ungated domain
  logic        hop;
  logic [63:0] working_code;
  logic [89:0] header_bits;

  bhs_header_pattern u_header_pattern (
    .code        (working_code),
    .header_bits (header_bits)
  );

  // the front end's tag and sample registers, on the gated clock
  logic                first_q;
  logic                pattern_load;
  logic [31:0]         current_sample;
  logic [LAGS*32-1:0]  lagged_sample;
  logic [31:0]         next_current;
  logic [LAGS*32-1:0]  next_lagged;
  bit                  lagged_is_delay;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      pattern_load <= 1'b0;
      current_sample <= '0;
      lagged_sample <= '0;
    end else begin
      first_q <= hop;
      pattern_load <= first_q;
      current_sample <= next_current;
      if (lagged_is_delay) begin
        lagged_sample[31:0] <= current_sample;
        for (int lane = 1; lane < LAGS; lane++)
          lagged_sample[32*lane +: 32] <= lagged_sample[32*(lane-1) +: 32];
      end else begin
        lagged_sample <= next_lagged;
      end
    end
  end

  // reference and new lane for each lag. A run of one lag alone (+lag=N) holds the other lags' lanes in
  // reset, so that a spacing below their history can be run on a lag with a shorter one.
  logic [47:0] reference_correlation [LAGS];
  logic [47:0] new_correlation [LAGS];
  logic [LAGS-1:0] lag_driven;

  for (genvar lane = 0; lane < LAGS; lane++) begin : g_lag
    bhs_correlator_lane_reference #(
      .LAG (lane + 1)
    ) u_reference (
      .clk            (lane_clk),
      .rst_n          (rst_n && lag_driven[lane]),
      .current_sample (current_sample),
      .lagged_sample  (lagged_sample[32*lane +: 32]),
      .pattern_load   (pattern_load),
      .header_bits    (header_bits),
      .correlation    (reference_correlation[lane])
    );

    bhs_correlator_lane #(
      .LAG (lane + 1)
    ) u_new (
      .clk            (lane_clk),
      .rst_n          (rst_n && lag_driven[lane]),
      .current_sample (current_sample),
      .lagged_sample  (lagged_sample[32*lane +: 32]),
      .pattern_load   (pattern_load),
      .header_bits    (header_bits),
      .correlation    (new_correlation[lane])
    );
  end

  // random source, the same sequence in every simulator
  longint unsigned random_state;

  function automatic longint unsigned draw();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int draw_below(int bound);
    return int'(draw() % longint'(bound));
  endfunction

  function automatic int draw_between(int low, int high);
    return low + draw_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return draw_below(1000) < percent * 10;
  endfunction

  function automatic bit chance_in(int count);
    return draw_below(count) == 0;
  endfunction

  // stimulus state
  phase_t      phase;
  amplitude_t  amplitude;
  int unsigned seed;
  int          cycles_per_phase;
  int          cycle;
  int          load_age;
  int          window_edges;
  int          spacing;
  int          idle_cycles;
  int          stop_cycles;
  int          reset_cycles;
  int          reset_after_hop;
  bit          in_reset;
  bit          window_open;
  bit          stops_in_window;
  bit          zero_when_closed;
  int          reset_rarity;
  int          load_spacing;
  int          only_lag;
  int          driven_lags;

  // figures of the run
  int loads [PHASES];
  int loads_at_minimum [PHASES];
  int stopped_cycles [PHASES];
  int resets [PHASES];
  int nonzero_cycles;
  int compared_cycles;
  int minimum_spacing;
  int edges_since_load;
  bit load_seen;
  int mismatches;
  int spacing_errors;

  function automatic logic [7:0] component(amplitude_t kind);
    case (kind)
      AMPLITUDE_SMALL: return 8'(draw_between(-32, 31));
      AMPLITUDE_TINY: return 8'(draw_between(-3, 3));
      AMPLITUDE_EXTREME: begin
        case (draw_below(6))
          0: return 8'h80;
          1: return 8'h81;
          2: return 8'h7F;
          3: return 8'h01;
          4: return 8'hFF;
          default: return 8'h00;
        endcase
      end
      default: return 8'(draw());
    endcase
  endfunction

  function automatic logic [31:0] sample(amplitude_t kind);
    logic [31:0] value;
    for (int part = 0; part < 4; part++)
      value[8*part +: 8] = component(kind);
    return value;
  endfunction

  function automatic logic [63:0] next_code(logic [63:0] previous);
    case (draw_below(20))
      0, 1: return previous;
      2, 3, 4: return previous ^ (64'd1 << draw_below(64));
      5: return '0;
      6: return '1;
      7: return {32{2'b10}};
      default: return draw();
    endcase
  endfunction

  function automatic int window_length();
    case (draw_below(20))
      0, 1, 2, 3, 4: return load_spacing;
      5, 6, 7, 8, 9, 10, 11: return draw_between(load_spacing + 1, 130);
      12, 13, 14, 15, 16, 17: return draw_between(131, 400);
      default: return draw_between(401, 3000);
    endcase
  endfunction

  // wall cycles from the last open cycle to the next hop; 0 touches
  function automatic int gap_length();
    case (draw_below(20))
      0, 1, 2, 3, 4, 5, 6: return 0;
      7, 8, 9, 10, 11: return draw_between(1, DRAIN_CYCLES);
      12, 13, 14, 15, 16, 17: return draw_between(DRAIN_CYCLES + 1, 60);
      default: return draw_between(61, 1000);
    endcase
  endfunction

  function automatic amplitude_t draw_amplitude();
    if (phase == PHASE_SMALL)
      return chance(50) ? AMPLITUDE_SMALL : AMPLITUDE_TINY;
    return amplitude_t'(draw_below(4));
  endfunction

  // samples for the next lane edge, drawn while clk is low
  always @(negedge clk) begin
    amplitude_t kind;
    kind = chance(5) ? amplitude_t'(draw_below(4)) : amplitude;
    if (zero_when_closed && !window_open)
      next_current = '0;
    else
      next_current = sample(kind);
    for (int lane = 0; lane < LAGS; lane++)
      next_lagged[32*lane +: 32] = sample(kind);
  end

  // core reset, entered with the model's registers or between edges, released with them
  task automatic enter_reset(bit between_edges);
    if (between_edges)
      #(real'(1 + draw_below(3)));
    rst_n = 1'b0;
    hop = 1'b0;
    dwell_enable = 1'b0;
    working_code = '0;
    in_reset = 1'b1;
    reset_cycles = draw_between(1, 20);
    reset_after_hop = -1;
    resets[phase]++;
  endtask

  task automatic start_window();
    window_edges = (phase == PHASE_TOUCHING) ? load_spacing : window_length();
    spacing = window_edges + ((phase == PHASE_TOUCHING) ? 0 : gap_length());
    amplitude = draw_amplitude();
    if (reset_rarity > 0 && chance(4))
      reset_after_hop = draw_between(0, 8);
  endtask

  // one core cycle of the predictor and beam-state model, at the rising edge
  task automatic advance();
    bit lane_edge;
    bit hop_now;
    bit enable_now;

    // the model's registers change a little after the edge, as the top's do, and the same in every
    // simulator, where a zero-delay drive could race the lanes' derived clock
    lane_edge = gate_open;
    #(DRIVE_DELAY_NS);
    if (lane_edge && !in_reset)
      load_age = hop ? 0 : load_age + 1;
    if (!lane_edge)
      stopped_cycles[phase]++;

    if (in_reset) begin
      reset_cycles--;
      if (reset_cycles == 0) begin
        in_reset = 1'b0;
        rst_n = 1'b1;
        load_age = 0;
        window_edges = -DRAIN_CYCLES;
        idle_cycles = draw_below(4);
        spacing = idle_cycles + 1;
      end
      return;
    end

    if (reset_rarity > 0 && chance_in(reset_rarity)) begin
      enter_reset(chance(50));
      return;
    end
    if (reset_after_hop == 0) begin
      enter_reset(chance(50));
      return;
    end
    if (reset_after_hop > 0)
      reset_after_hop--;

    // the working code follows the hop by one edge
    if (hop)
      working_code = next_code(working_code);

    // window and drain counted in lane edges, the gap beyond the drain in core cycles
    window_open = load_age + 1 < window_edges;
    if (load_age + 1 >= window_edges + DRAIN_CYCLES && spacing > window_edges + DRAIN_CYCLES && idle_cycles > 0)
      idle_cycles--;

    if (spacing <= window_edges + DRAIN_CYCLES)
      hop_now = load_age + 1 >= spacing;
    else
      hop_now = load_age + 1 >= window_edges + DRAIN_CYCLES && idle_cycles == 0;

    if (hop_now) begin
      hop = 1'b1;
      dwell_enable = 1'b1;
      loads[phase]++;
      stop_cycles = 0;
      start_window();
      idle_cycles = spacing - window_edges - DRAIN_CYCLES;
      return;
    end

    hop = 1'b0;
    enable_now = load_age + 1 < window_edges + DRAIN_CYCLES;
    if (stops_in_window) begin
      if (stop_cycles > 0) begin
        stop_cycles--;
        enable_now = 1'b0;
      end else if (chance(2)) begin
        stop_cycles = chance(80) ? draw_between(1, 4) : draw_between(5, 200);
        enable_now = 1'b0;
      end
    end
    dwell_enable = enable_now;
  endtask

  task automatic start_phase(phase_t next);
    phase = next;
    stops_in_window = phase != PHASE_SMALL;
    zero_when_closed = phase == PHASE_SMALL;
    lagged_is_delay = phase == PHASE_SMALL;
    reset_rarity = (phase == PHASE_TOUCHING) ? 0 : 3000;
    amplitude = draw_amplitude();
    stop_cycles = 0;
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    enter_reset(1'b0);
  endtask

  // lanes compared at every falling edge of clk
  always @(negedge clk) begin
    if (cycle > 0 && mismatches == 0) begin
      compared_cycles++;
      for (int lane = 0; lane < LAGS; lane++) begin
        if (!lag_driven[lane])
          continue;
        if (reference_correlation[lane] != '0)
          nonzero_cycles++;
        if (new_correlation[lane] !== reference_correlation[lane] || $isunknown(new_correlation[lane])) begin
          mismatches++;
          $error("lag %0d: correlation %h, reference %h, in cycle %0d of phase %0d (seed %0d), %0d lane edges after the last load%s",
                 lane + 1, new_correlation[lane], reference_correlation[lane], cycle, phase, seed,
                 edges_since_load, load_seen ? "" : " (none since reset)");
          for (int field = 0; field < 4; field++)
            if (new_correlation[lane][12*field +: 12] !== reference_correlation[lane][12*field +: 12])
              $display("  phase %0d %s part differs", field / 2, (field % 2 == 1) ? "imaginary" : "real");
          break;
        end
      end
    end
  end

  // the rule that the bench must keep, at each lane edge that takes a load
  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
      edges_since_load <= 0;
    end else if (pattern_load) begin
      if (load_seen && edges_since_load + 1 < load_spacing) begin
        spacing_errors++;
        $error("bench: loads %0d lane edges apart", edges_since_load + 1);
      end
      if (load_seen && edges_since_load + 1 < minimum_spacing)
        minimum_spacing = edges_since_load + 1;
      if (load_seen && edges_since_load + 1 == load_spacing)
        loads_at_minimum[phase]++;
      load_seen <= 1'b1;
      edges_since_load <= 0;
    end else begin
      edges_since_load <= edges_since_load + 1;
    end
  end

  function automatic bit covered(string name, int value, int minimum);
    if (value < minimum) begin
      $error("coverage: %s %0d, below %0d", name, value, minimum);
      return 1'b0;
    end
    $display("coverage: %s %0d", name, value);
    return 1'b1;
  endfunction

  initial begin
    int passed;
    int failed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles_per_phase))
      cycles_per_phase = DEFAULT_CYCLES;
    // a shorter spacing breaks the rule on purpose, to see whether a lane depends on it
    if (!$value$plusargs("load_spacing=%d", load_spacing))
      load_spacing = MIN_LOAD_SPACING;
    if (!$value$plusargs("lag=%d", only_lag))
      only_lag = 0;
    if (only_lag < 0 || only_lag > LAGS)
      $fatal(1, "bench: no lag %0d", only_lag);
    lag_driven = (only_lag == 0) ? '1 : LAGS'(1) << (only_lag - 1);
    driven_lags = $countones(lag_driven);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;

    rst_n = 1'b0;
    hop = 1'b0;
    dwell_enable = 1'b0;
    working_code = '0;
    next_current = '0;
    next_lagged = '0;
    window_open = 1'b0;
    in_reset = 1'b1;
    reset_cycles = 4;
    reset_after_hop = -1;
    cycle = 0;
    mismatches = 0;
    spacing_errors = 0;
    minimum_spacing = 1 << 30;
    load_age = 1 << 20;
    spacing = 0;
    window_edges = 0;

    for (int next = 0; next < PHASES && mismatches == 0; next++) begin
      start_phase(phase_t'(next));
      for (int step = 0; step < cycles_per_phase && mismatches == 0; step++) begin
        @(posedge clk);
        cycle++;
        advance();
      end
    end
    @(posedge clk);
    @(negedge clk);

    // report
    passed = 0;
    failed = 0;
    if (mismatches == 0) begin
      passed++;
      $display("correlation equal in %0d cycles of %0d lag%s", compared_cycles, driven_lags, (driven_lags == 1) ? "" : "s");
    end else begin
      failed++;
    end
    if (spacing_errors == 0)
      passed++;
    else
      failed++;
    if (mismatches == 0) begin
      int uncovered;
      uncovered = 0;
      uncovered += !covered("loads, spread", loads[PHASE_SPREAD], 100);
      uncovered += !covered("loads, small samples", loads[PHASE_SMALL], 100);
      uncovered += !covered("loads at the shortest spacing", loads_at_minimum[PHASE_TOUCHING], cycles_per_phase / 200);
      uncovered += !covered("stopped cycles", stopped_cycles[PHASE_SPREAD] + stopped_cycles[PHASE_TOUCHING], 1000);
      uncovered += !covered("resets", resets[PHASE_SPREAD] + resets[PHASE_SMALL], 10);
      uncovered += !covered("nonzero reference outputs", nonzero_cycles, compared_cycles * driven_lags / (2 * LAGS));
      uncovered += !covered("shortest load spacing at the rule", int'(minimum_spacing == load_spacing), 1);
      if (uncovered == 0)
        passed++;
      else
        failed++;
    end
    $display("seed %0d, %0d cycles, loads at least %0d lane edges apart, %s", seed, cycle, load_spacing,
             (only_lag == 0) ? "every lag" : $sformatf("lag %0d alone", only_lag));
    $display("lane_compare: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
