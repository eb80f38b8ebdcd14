module survivor_26_miter
  import bhs_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        hop,
  input logic        window_open,
  input logic        in_valid,
  input logic [39:0] in_data,
  input logic [7:0]  working_beam,
  input logic [11:0] working_gain,
  input logic [15:0] working_carrier,
  input logic [63:0] next_code,
  input logic [14:0] next_threshold,
  input logic [31:0] current_sample,
  input logic [31:0] lagged_sample,
  input logic [95:0] other_correlation,
  input logic        capture_other_free,
  input logic        capture_writer_half,
  input logic        desc_ready
);

  localparam int SPACING = MIN_DWELL_CYCLES;
  localparam int LONG_AGO = 127;

  // The gated clocks of the front end, the lanes and the peak detector open together, so one clock
  // stands for them all, and a cycle here is a lane cycle.

  // start of zeros: every register of the design has a reset, held in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // the 96-cycle rule, counted in lane cycles; a hop opens its window
  logic [6:0] since_hop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_hop <= 7'(LONG_AGO);
    else if (hop)
      since_hop <= '0;
    else if (since_hop != 7'(LONG_AGO))
      since_hop <= since_hop + 7'd1;
  end

  always_comb begin
    assume (!hop || since_hop >= 7'(SPACING - 1));
    assume (!hop || window_open);
  end

  // working code and threshold, loaded at the hop as the beam-state unit loads them
  logic [63:0] working_code;
  logic [14:0] working_threshold;
  logic [89:0] header_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working_code <= '0;
      working_threshold <= '0;
    end else if (hop) begin
      working_code <= next_code;
      working_threshold <= next_threshold;
    end
  end

  bhs_header_pattern u_header_pattern (
    .code        (working_code),
    .header_bits (header_bits)
  );

  // tags; the front end's samples are left unused and the lanes take free ones
  logic        tag_valid;
  logic        tag_open;
  logic        tag_first;
  logic        tag_eligible;
  logic        tag_parity;
  logic [7:0]  tag_beam;
  logic [19:0] tag_dwell_cycle;

  bhs_front_end u_front_end (
    .clk             (clk),
    .clk_output      (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .window_open     (window_open),
    .hop             (hop),
    .working_beam    (working_beam),
    .working_gain    (working_gain),
    .working_carrier (working_carrier),
    .current_sample  (),
    .lagged_sample   (),
    .tag_valid       (tag_valid),
    .tag_open        (tag_open),
    .tag_first       (tag_first),
    .tag_eligible    (tag_eligible),
    .tag_parity      (tag_parity),
    .tag_beam        (tag_beam),
    .tag_dwell_cycle (tag_dwell_cycle),
    .capture_write   (),
    .capture_address (),
    .capture_data    (),
    .out_valid       (),
    .out_data        (),
    .out_beam        ()
  );

  // release and survivor, each with its own peak detector
  logic [47:0]  lane_correlation [2];
  logic         detect_now [2];
  logic [7:0]   detect_beam [2];
  logic [19:0]  detect_dwell_cycle [2];
  logic         detect_phase [2];
  logic         detect_parity [2];
  logic         out_sof [2];
  logic         desc_valid [2];
  logic [63:0]  desc_data [2];
  logic         fifo_nonempty [2];
  logic [2:0]   fifo_level [2];
  logic         event_detection [2];
  logic         event_fifo_overflow [2];

  bhs_correlator_lane #(
    .LAG (3)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .current_sample (current_sample),
    .lagged_sample  (lagged_sample),
    .pattern_load   (tag_first),
    .header_bits    (header_bits),
    .correlation    (lane_correlation[0])
  );

  bhs_correlator_lane_survivor #(
    .LAG (3)
  ) u_survivor (
    .clk            (clk),
    .rst_n          (rst_n),
    .current_sample (current_sample),
    .lagged_sample  (lagged_sample),
    .pattern_load   (tag_first),
    .header_bits    (header_bits),
    .correlation    (lane_correlation[1])
  );

  for (genvar side = 0; side < 2; side++) begin : g_side
    bhs_peak_detector u_peak_detector (
      .clk                 (clk),
      .clk_output          (clk),
      .rst_n               (rst_n),
      .correlation         ({lane_correlation[side], other_correlation}),
      .tag_valid           (tag_valid),
      .tag_open            (tag_open),
      .tag_first           (tag_first),
      .tag_eligible        (tag_eligible),
      .tag_parity          (tag_parity),
      .tag_beam            (tag_beam),
      .tag_dwell_cycle     (tag_dwell_cycle),
      .working_threshold   (working_threshold),
      .capture_other_free  (capture_other_free),
      .capture_writer_half (capture_writer_half),
      .detect_now          (detect_now[side]),
      .detect_beam         (detect_beam[side]),
      .detect_dwell_cycle  (detect_dwell_cycle[side]),
      .detect_phase        (detect_phase[side]),
      .detect_parity       (detect_parity[side]),
      .out_sof             (out_sof[side]),
      .desc_valid          (desc_valid[side]),
      .desc_data           (desc_data[side]),
      .desc_ready          (desc_ready),
      .fifo_nonempty       (fifo_nonempty[side]),
      .fifo_level          (fifo_level[side]),
      .event_detection     (event_detection[side]),
      .event_fifo_overflow (event_fifo_overflow[side])
    );
  end

  // Invariants that carry the induction. A hop is sampled at the edge that clears since_hop, and each
  // register below is named with the cycles, counted by since_hop, in which the two sides may differ.
  localparam int SIGN_TAP = 25;
  localparam int SIGN_SYMBOL = 89 - SIGN_TAP;
  localparam int CORRELATION_DIFFERS = 26;
  localparam int METRIC_DIFFERS = CORRELATION_DIFFERS + 1;
  localparam int COMPARE_DIFFERS = CORRELATION_DIFFERS + 2;
  localparam int SEEN_FROM = HEADER_SYMBOLS - 1;

  // cycles after the sign of tap 25 differs until a tap's partial sum differs; tap 16 has no register
  function automatic int sum_delay(int tap);
    return (tap > 16) ? SIGN_TAP - tap : SIGN_TAP - tap - 1;
  endfunction

  function automatic bit in_range(int value, int first, int last);
    return value >= first && value <= last;
  endfunction

  logic sign_expected;
  int   age;

  assign sign_expected = header_bits[SIGN_SYMBOL] ^ header_bits[SIGN_SYMBOL - 3];
  assign age = int'(since_hop);

  // front end tags
  always_comb begin
    assert (u_front_end.first_q == (age == 0));
    assert (u_front_end.tag_first_q == (age == 1));
    assert (age == LONG_AGO || u_front_end.dwell_cycle_q == 20'(age));
    assert (age >= SEEN_FROM || !u_front_end.header_seen_q);
    assert (!in_range(age, 1, SEEN_FROM) || !u_front_end.tag_eligible_q);
  end

  // lanes: loads, signs, products
  for (genvar segment = 1; segment < 6; segment++) begin : g_load_check
    always_comb begin
      assert (u_release.g_load[segment].segment_load_q == (age == 1 + segment));
      assert (u_survivor.g_load[segment].segment_load_q == (age == 1 + segment));
    end
  end

  for (genvar tap = 0; tap < 87; tap++) begin : g_sign_check
    if (tap == SIGN_TAP) begin : g_check
      always_comb begin
        assert (in_range(age, 1, 2) || u_release.g_sign[tap].tap_sign_q == u_survivor.g_sign[tap].tap_sign_q);
        assert (age < 3 || u_release.g_sign[tap].tap_sign_q == sign_expected);
        assert (age < 1 || u_survivor.g_sign[tap].tap_sign_q == sign_expected);
      end
    end else begin : g_check
      always_comb
        assert (u_release.g_sign[tap].tap_sign_q == u_survivor.g_sign[tap].tap_sign_q);
    end
  end

  for (genvar phase = 0; phase < 2; phase++) begin : g_phase_check
    always_comb
      assert (u_release.g_phase[phase].product_q == u_survivor.g_phase[phase].product_q);

    for (genvar segment = 1; segment < 6; segment++) begin : g_delay_check
      always_comb
        assert (u_release.g_phase[phase].g_delay[segment].segment_product_q ==
                u_survivor.g_phase[phase].g_delay[segment].segment_product_q);
    end

    // partial sums
    for (genvar part = 0; part < 2; part++) begin : g_part_check
      for (genvar tap = 1; tap < 87; tap++) begin : g_tap_check
        if (tap % 16 != 0) begin : g_check
          localparam int FIRST = 2 + sum_delay(tap);

          always_comb begin
            if (tap > SIGN_TAP || !in_range(age, FIRST, FIRST + 1))
              assert (u_release.g_phase[phase].g_part[part].g_segment[tap / 16].g_tap[tap].g_register.partial_sum_q ==
                      u_survivor.g_phase[phase].g_part[part].g_segment[tap / 16].g_tap[tap].g_register.partial_sum_q);
          end
        end
      end
    end
  end

  always_comb begin
    if (!in_range(age, CORRELATION_DIFFERS, CORRELATION_DIFFERS + 1))
      assert (lane_correlation[0] == lane_correlation[1]);
  end

  // peak detectors: the tags and the metric's eligibility, then the stages that see the correlation
  always_comb begin
    assert ({g_side[0].u_peak_detector.tag_valid_d3, g_side[0].u_peak_detector.tag_open_d3,
             g_side[0].u_peak_detector.tag_first_d3, g_side[0].u_peak_detector.tag_eligible_d3,
             g_side[0].u_peak_detector.tag_parity_d3, g_side[0].u_peak_detector.tag_beam_d3,
             g_side[0].u_peak_detector.tag_dwell_cycle_d3} ==
            {g_side[1].u_peak_detector.tag_valid_d3, g_side[1].u_peak_detector.tag_open_d3,
             g_side[1].u_peak_detector.tag_first_d3, g_side[1].u_peak_detector.tag_eligible_d3,
             g_side[1].u_peak_detector.tag_parity_d3, g_side[1].u_peak_detector.tag_beam_d3,
             g_side[1].u_peak_detector.tag_dwell_cycle_d3});
    assert ({g_side[0].u_peak_detector.tag_valid_d4, g_side[0].u_peak_detector.tag_open_d4,
             g_side[0].u_peak_detector.tag_first_d4, g_side[0].u_peak_detector.tag_eligible_d4,
             g_side[0].u_peak_detector.tag_parity_d4, g_side[0].u_peak_detector.tag_beam_d4,
             g_side[0].u_peak_detector.tag_dwell_cycle_d4} ==
            {g_side[1].u_peak_detector.tag_valid_d4, g_side[1].u_peak_detector.tag_open_d4,
             g_side[1].u_peak_detector.tag_first_d4, g_side[1].u_peak_detector.tag_eligible_d4,
             g_side[1].u_peak_detector.tag_parity_d4, g_side[1].u_peak_detector.tag_beam_d4,
             g_side[1].u_peak_detector.tag_dwell_cycle_d4});
    assert ({g_side[0].u_peak_detector.metric_valid_q, g_side[0].u_peak_detector.metric_open_q,
             g_side[0].u_peak_detector.metric_first_q, g_side[0].u_peak_detector.metric_eligible_q,
             g_side[0].u_peak_detector.metric_parity_q, g_side[0].u_peak_detector.metric_beam_q,
             g_side[0].u_peak_detector.metric_dwell_cycle_q} ==
            {g_side[1].u_peak_detector.metric_valid_q, g_side[1].u_peak_detector.metric_open_q,
             g_side[1].u_peak_detector.metric_first_q, g_side[1].u_peak_detector.metric_eligible_q,
             g_side[1].u_peak_detector.metric_parity_q, g_side[1].u_peak_detector.metric_beam_q,
             g_side[1].u_peak_detector.metric_dwell_cycle_q});
    assert ({g_side[0].u_peak_detector.compare_parity_q, g_side[0].u_peak_detector.compare_beam_q,
             g_side[0].u_peak_detector.compare_dwell_cycle_q} ==
            {g_side[1].u_peak_detector.compare_parity_q, g_side[1].u_peak_detector.compare_beam_q,
             g_side[1].u_peak_detector.compare_dwell_cycle_q});
    assert (!in_range(age, 2, SEEN_FROM + 1) || !g_side[0].u_peak_detector.tag_eligible_d3);
    assert (!in_range(age, 3, SEEN_FROM + 2) || !g_side[0].u_peak_detector.tag_eligible_d4);
    assert (!in_range(age, 4, SEEN_FROM + 3) || !g_side[0].u_peak_detector.metric_eligible_q);
    assert (!in_range(age, 5, SEEN_FROM + 4) || !g_side[0].u_peak_detector.compare_candidate_q);
    assert (g_side[0].u_peak_detector.threshold_q == g_side[1].u_peak_detector.threshold_q);
    assert (g_side[0].u_peak_detector.compare_candidate_q == g_side[1].u_peak_detector.compare_candidate_q);
    if (!in_range(age, METRIC_DIFFERS, METRIC_DIFFERS + 1)) begin
      assert (g_side[0].u_peak_detector.metric_q[0] == g_side[1].u_peak_detector.metric_q[0]);
      assert (g_side[0].u_peak_detector.metric_q[1] == g_side[1].u_peak_detector.metric_q[1]);
    end
    if (!in_range(age, COMPARE_DIFFERS, COMPARE_DIFFERS + 1)) begin
      assert (g_side[0].u_peak_detector.compare_metric_q == g_side[1].u_peak_detector.compare_metric_q);
      assert (g_side[0].u_peak_detector.compare_phase_q == g_side[1].u_peak_detector.compare_phase_q);
    end
    assert (g_side[0].u_peak_detector.sequence_q == g_side[1].u_peak_detector.sequence_q);
    assert (g_side[0].u_peak_detector.buffer_count_q == g_side[1].u_peak_detector.buffer_count_q);
    assert (g_side[0].u_peak_detector.buffer_read_q == g_side[1].u_peak_detector.buffer_read_q);
    assert (g_side[0].u_peak_detector.buffer_write_q == g_side[1].u_peak_detector.buffer_write_q);
    for (int entry = 0; entry < 3; entry++)
      assert (g_side[0].u_peak_detector.buffer_q[entry] == g_side[1].u_peak_detector.buffer_q[entry]);
  end

  // Every output that leaves the peak detector is the same on both sides. The phase differs between
  // detections, where the beam-state unit does not take it.
  always_comb begin
    assert (detect_now[0] == detect_now[1]);
    assert (!detect_now[0] || detect_phase[0] == detect_phase[1]);
    assert (detect_beam[0] == detect_beam[1]);
    assert (detect_dwell_cycle[0] == detect_dwell_cycle[1]);
    assert (detect_parity[0] == detect_parity[1]);
    assert (out_sof[0] == out_sof[1]);
    assert (desc_valid[0] == desc_valid[1]);
    assert (desc_data[0] == desc_data[1]);
    assert (fifo_nonempty[0] == fifo_nonempty[1]);
    assert (fifo_level[0] == fifo_level[1]);
    assert (event_detection[0] == event_detection[1]);
    assert (event_fifo_overflow[0] == event_fifo_overflow[1]);
  end

endmodule
