module bhs_dwell_predictor
  import bhs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sf_tick,
  input  logic        enable,
  input  logic        swap_request,
  input  logic [15:0] guard,
  input  logic [23:0] sf_length,

  output logic        window_open,
  output logic        hop,
  output logic [15:0] hop_offset,
  output logic        dwell_enable,

  output logic        hop_slot,
  output logic        prefetch_request,
  output logic        prefetch_slot,
  output logic [7:0]  prefetch_beam,
  input  logic        prefetch_done,
  input  logic [15:0] shadow_timing_0,
  input  logic [15:0] shadow_timing_1,

  input  logic        memory_request,
  input  logic        memory_write,
  input  logic [1:0]  memory_target,
  input  logic        memory_bank,
  input  logic [7:0]  memory_index,
  input  logic [63:0] memory_write_data,
  output logic        plan_done,
  output logic        plan_error,
  output logic [63:0] plan_read_data,

  output logic        active_bank,
  output logic        swap_pending,
  output logic        event_tick,
  output logic        event_tick_missing,
  output logic        event_tick_early,
  output logic        event_plan_error,
  output logic        event_swap_done
);

  // signed width of every count-base sum
  localparam int WIDE = 28;

  localparam logic [23:0] COUNT_TOP   = 24'hFF_FFFF;
  localparam logic [1:0]  TARGET_PLAN = 2'd2;

  typedef enum logic {
    MODE_IDLE,
    MODE_RUN
  } mode_t;

  // one carry-save stage, {carry, partial}
  function automatic logic [2*WIDE-1:0] carry_save(
    input logic [WIDE-1:0] first,
    input logic [WIDE-1:0] second,
    input logic [WIDE-1:0] third
  );
    logic [WIDE-1:0] partial;
    logic [WIDE-1:0] carry;
    partial = first ^ second ^ third;
    carry   = {(first[WIDE-2:0] & second[WIDE-2:0]) | (first[WIDE-2:0] & third[WIDE-2:0]) | (second[WIDE-2:0] & third[WIDE-2:0]), 1'b0};
    return {carry, partial};
  endfunction

  function automatic logic [WIDE-1:0] carry_save_sum(
    input logic [WIDE-1:0] first,
    input logic [WIDE-1:0] second,
    input logic [WIDE-1:0] third
  );
    logic [2*WIDE-1:0] stage;
    stage = carry_save(first, second, third);
    return stage[2*WIDE-1:WIDE] + stage[WIDE-1:0];
  endfunction

  function automatic logic [WIDE-1:0] carry_save_sum5(
    input logic [WIDE-1:0] first,
    input logic [WIDE-1:0] second,
    input logic [WIDE-1:0] third,
    input logic [WIDE-1:0] fourth,
    input logic [WIDE-1:0] fifth
  );
    logic [2*WIDE-1:0] stage;
    stage = carry_save(first, second, third);
    stage = carry_save(stage[WIDE-1:0], stage[2*WIDE-1:WIDE], fourth);
    return carry_save_sum(stage[WIDE-1:0], stage[2*WIDE-1:WIDE], fifth);
  endfunction

  function automatic logic [15:0] saturate_offset(input logic [WIDE-1:0] value);
    logic positive_overflow;
    logic negative_overflow;
    positive_overflow = ~value[WIDE-1] & (value[WIDE-2:15] != '0);
    negative_overflow = value[WIDE-1] & (value[WIDE-2:15] != '1);
    if (positive_overflow) begin
      return 16'h7FFF;
    end else if (negative_overflow) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // superframe count, two cycles behind the port
  // count_q is the count of two cycles ago and tick_q the port of the last
  // cycle, so a tick acts on the decision registers one cycle later
  logic        tick_q;
  logic [23:0] count_q;
  logic        reach_q;
  logic        armed_q;
  logic        flywheel_ready_q;
  logic [23:0] next_count_q;
  logic        tick_act;
  logic        flywheel;
  logic        early;
  logic [23:0] count_step;
  logic [23:0] count_now;
  logic [24:0] count_after;

  assign tick_act    = tick_q | flywheel_ready_q;
  assign flywheel    = flywheel_ready_q & ~tick_q;
  assign early       = tick_q & ~reach_q;
  assign count_step  = (count_q == COUNT_TOP) ? COUNT_TOP : count_q + 24'd1;
  assign count_now   = tick_act ? 24'd0 : count_step;
  assign count_after = tick_act ? 25'd1 : {1'b0, count_q} + 25'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q           <= 1'b0;
      count_q          <= COUNT_TOP;
      reach_q          <= 1'b1;
      armed_q          <= 1'b0;
      flywheel_ready_q <= 1'b0;
      next_count_q     <= COUNT_TOP;
    end else begin
      tick_q           <= sf_tick;
      count_q          <= count_now;
      reach_q          <= count_after >= {1'b0, sf_length};
      armed_q          <= armed_q | tick_q;
      flywheel_ready_q <= (armed_q | tick_q) & (sf_length != 24'd0) & (count_after >= {1'b0, sf_length});
      if (tick_act) begin
        next_count_q <= 24'd3;
      end else if (next_count_q != COUNT_TOP) begin
        next_count_q <= next_count_q + 24'd1;
      end
    end
  end

  // plan macros
  logic [1:0]  ram_enable_q;
  logic [1:0]  ram_write_q;
  logic [7:0]  ram_address_q [2];
  logic [63:0] ram_write_data_q;
  logic [63:0] ram_read_data [2];
  logic [63:0] read_data_q   [2];

  bhs_sram_256x64 u_plan_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_q[0]),
    .write      (ram_write_q[0]),
    .address    (ram_address_q[0]),
    .write_data (ram_write_data_q),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[0])
  );

  bhs_sram_256x64 u_plan_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_q[1]),
    .write      (ram_write_q[1]),
    .address    (ram_address_q[1]),
    .write_data (ram_write_data_q),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[1])
  );

  // read data straight into registers
  // no load enable: the macro holds its output until its next read, and the
  // 5.4 ns read path must not see a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q[0] <= '0;
      read_data_q[1] <= '0;
    end else begin
      read_data_q[0] <= ram_read_data[0];
      read_data_q[1] <= ram_read_data[1];
    end
  end

  // held entries
  // two slots hold fetched entries in plan order: head_q is the earlier one,
  // tail_q the one fetched last. Only the tail is ever in fetch, and the
  // head, when it is the other slot, is already ready, so one age serves
  mode_t       mode_q;
  logic        head_q;
  logic        tail_q;
  logic [1:0]  slot_valid_q;
  logic [1:0]  slot_next_q;
  logic [1:0]  slot_hold_q;
  logic [1:0]  slot_error_q;
  logic [1:0]  slot_tick_fetch_q;
  logic [3:0]  fetch_age_q;
  logic [7:0]  entry_index_q;
  logic        entry_bank_q;
  logic        entry_last_q;
  logic [23:0] entry_start_q;
  logic [19:0] entry_length_q;
  logic [15:0] entry_guard_q;
  logic [23:0] entry_frame_q;
  logic [23:0] previous_start_q;

  logic [23:0] field_start;
  logic [19:0] field_length;
  logic [7:0]  field_beam;
  logic        field_last;

  assign field_start  = entry_bank_q ? read_data_q[1][23:0]  : read_data_q[0][23:0];
  assign field_length = entry_bank_q ? read_data_q[1][43:24] : read_data_q[0][43:24];
  assign field_beam   = entry_bank_q ? read_data_q[1][51:44] : read_data_q[0][51:44];
  assign field_last   = entry_bank_q ? read_data_q[1][63]    : read_data_q[0][63];

  logic tail_valid;
  logic tail_next;
  logic head_next;
  logic head_is_tail;
  logic decode_fields;
  logic decode_sums;
  logic decode_forms;

  assign tail_valid    = slot_valid_q[tail_q];
  assign tail_next     = slot_next_q[tail_q];
  assign head_next     = slot_next_q[head_q];
  assign head_is_tail  = head_q == tail_q;
  assign decode_fields = tail_valid & (fetch_age_q == 4'd2);
  assign decode_sums   = tail_valid & (fetch_age_q == 4'd3);
  assign decode_forms  = tail_valid & (fetch_age_q == 4'd4);

  // timing of the tail entry's beam
  // each slot's shadow timing holds from its load until that slot's next
  // request. a dropped entry's request may still be answered, so only the
  // answer that empties the outstanding count belongs to the tail
  logic [1:0] outstanding_q;
  logic       timing_valid_q;
  logic       capture;
  logic       timing_known;
  logic       prefetch_request_q;
  logic       prefetch_slot_q;

  assign capture      = prefetch_done & (outstanding_q == 2'd1) & tail_valid & (fetch_age_q >= 4'd3);
  assign timing_known = timing_valid_q | capture;

  // window placement of each slot, negated for three-input sums
  // run forms use the count base the entry is timed in now, tick forms the
  // base of a superframe whose tick acts in the next cycle (count 2)
  logic [WIDE-1:0] base_current_q;
  logic [WIDE-1:0] limit_current_q;
  logic [WIDE-1:0] early_open_q;
  logic [WIDE-1:0] open_run_q    [2];
  logic [WIDE-1:0] close_run_q   [2];
  logic [WIDE-1:0] offset_run_q  [2];
  logic [WIDE-1:0] open_tick_q   [2];
  logic [WIDE-1:0] close_tick_q  [2];
  logic [WIDE-1:0] offset_tick_q [2];
  logic [WIDE-1:0] frame_shift;
  logic [WIDE-1:0] base_run;
  logic [WIDE-1:0] limit_run;
  logic [WIDE-1:0] start_run;
  logic [WIDE-1:0] start_wide;

  assign start_wide  = WIDE'(entry_start_q);
  assign frame_shift = tail_next ? WIDE'(entry_frame_q) : '0;
  assign base_run    = base_current_q + frame_shift;
  assign limit_run   = limit_current_q + frame_shift;
  assign start_run   = start_wide + frame_shift;

  // head entry against the predictor count of the next cycle
  logic [15:0]     head_timing;
  logic [WIDE-1:0] count_wide;
  logic [WIDE-1:0] timing_wide;
  logic [WIDE-1:0] open_run_sum;
  logic [WIDE-1:0] close_run_sum;
  logic [WIDE-1:0] offset_run_sum;
  logic [WIDE-1:0] open_tick_sum;
  logic [WIDE-1:0] close_tick_sum;
  logic [WIDE-1:0] offset_tick_sum;
  logic [WIDE-1:0] early_sum;
  logic [WIDE-1:0] close_sum;
  logic            open_reached;

  assign head_timing     = head_q ? shadow_timing_1 : shadow_timing_0;
  assign count_wide      = WIDE'(next_count_q);
  assign timing_wide     = {{(WIDE-16){head_timing[15]}}, head_timing};
  assign open_run_sum    = carry_save_sum(count_wide, open_run_q[head_q], ~timing_wide);
  assign close_run_sum   = carry_save_sum(count_wide, close_run_q[head_q], ~timing_wide);
  assign offset_run_sum  = carry_save_sum(~count_wide, offset_run_q[head_q], timing_wide);
  assign open_tick_sum   = open_tick_q[head_q] + ~timing_wide;
  assign close_tick_sum  = close_tick_q[head_q] + ~timing_wide;
  assign offset_tick_sum = offset_tick_q[head_q] + timing_wide;
  assign early_sum       = early_open_q + ~timing_wide;
  assign close_sum       = tick_act ? close_tick_sum : close_run_sum;
  assign open_reached    = tick_act ? ~open_tick_sum[WIDE-1] : ~open_run_sum[WIDE-1];

  // hop and skip decisions of the head for the next cycle
  // an entry 0 fetched when its tick acts is at age 7 with count 10 next,
  // and is refused when its window opens before count 8
  logic [20:0] remaining_q;
  logic        keep;
  logic        keep_tail;
  logic        timed;
  logic        ripe;
  logic        ready;
  logic        too_early;
  logic        refused;
  logic        skip_now;
  logic        hop_now;
  logic        released;
  logic        open_next;

  // skip a window left shorter than a dwell by the one still open
  // the next count plus remaining_q is the later of the next cycle and the
  // close of the open window; at a tick the count is in the close form
  logic [WIDE-1:0] short_count_wide;
  logic [WIDE-1:0] short_close;
  logic [WIDE-1:0] remaining_wide;
  logic [WIDE-1:0] short_sum;
  logic            too_short;

  assign short_count_wide = tick_act ? '0 : count_wide;
  assign short_close      = tick_act ? close_tick_q[head_q] : close_run_q[head_q];
  assign remaining_wide   = WIDE'(remaining_q);
  assign short_sum        = carry_save_sum5(short_count_wide, short_close, WIDE'(MIN_DWELL_CYCLES - 1), ~timing_wide, remaining_wide);
  assign too_short        = ~short_sum[WIDE-1];

  assign keep      = enable & ~(tick_act & ~head_next);
  assign keep_tail = enable & ~(tick_act & ~tail_next);
  assign timed     = tick_act | ~slot_hold_q[head_q];
  assign ripe      = ~head_is_tail | ((fetch_age_q >= 4'd7) & timing_known);
  assign ready     = slot_valid_q[head_q] & ripe & keep;
  assign too_early = slot_tick_fetch_q[head_q] & head_is_tail & (fetch_age_q == 4'd7) & ~early_sum[WIDE-1];
  assign refused   = slot_error_q[head_q] | too_early;
  assign skip_now  = ready & (refused | (timed & too_short));
  assign hop_now   = ready & ~refused & timed & ~too_short & open_reached & (remaining_q == 21'd0);
  assign released  = skip_now | hop_now;
  assign open_next = hop_now | (remaining_q != 21'd0);

  // fetch sequencing
  // the successor is fetched once the tail is ready and the other slot is
  // free, both seen in registers, so the late hop decision only reaches the
  // slot flags
  mode_t      mode_n;
  logic       fetch_start;
  logic [7:0] fetch_index;
  logic       fetch_next;
  logic       fetch_slot;
  logic       tick_fetch;
  logic       opening;
  logic       held_old;
  logic       held_next;
  logic       restart;
  logic       list_end;
  logic [7:0] successor_index;
  logic       successor_next;

  assign fetch_slot      = ~tail_q;
  assign opening         = (fetch_age_q == 4'd8) & ~slot_valid_q[fetch_slot];
  assign held_old        = |(slot_valid_q & ~slot_next_q);
  assign held_next       = |(slot_valid_q & slot_next_q);
  assign restart         = tick_act & held_old & ~held_next;
  assign list_end        = entry_last_q | (entry_index_q == 8'd255);
  assign successor_index = list_end ? 8'd0 : entry_index_q + 8'd1;
  assign successor_next  = list_end | tail_next;

  always_comb begin
    mode_n      = mode_q;
    fetch_start = 1'b0;
    fetch_index = successor_index;
    fetch_next  = successor_next & ~tick_act;
    if (!enable) begin
      mode_n = MODE_IDLE;
    end else if (mode_q == MODE_IDLE) begin
      fetch_start = tick_act;
      fetch_index = 8'd0;
      fetch_next  = 1'b0;
    end else if (restart) begin
      fetch_start = 1'b1;
      fetch_index = 8'd0;
      fetch_next  = 1'b0;
    end else if (opening) begin
      if (list_end & tail_next) begin
        fetch_start = tick_act;
        fetch_index = 8'd0;
        fetch_next  = 1'b1;
      end else begin
        fetch_start = 1'b1;
        if (tick_act & ~successor_next) begin
          fetch_index = 8'd0;
          fetch_next  = 1'b0;
        end
      end
    end
    if (fetch_start) begin
      mode_n = MODE_RUN;
    end
  end

  assign tick_fetch = tick_act & ~fetch_next & (fetch_index == 8'd0);

  // slot occupancy
  logic [1:0] drop;
  logic [1:0] stay;
  logic       head_n;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      drop[slot] = ~enable | (tick_act & ~slot_next_q[slot]) | (released & (head_q == 1'(slot)));
      stay[slot] = slot_valid_q[slot] & ~drop[slot];
    end
    if (stay[head_q]) begin
      head_n = head_q;
    end else if (stay[~head_q]) begin
      head_n = ~head_q;
    end else begin
      head_n = fetch_slot;
    end
  end

  // bank swap, bound to a superframe by its entry 0 fetch
  logic active_bank_q;
  logic swap_unbound_q;
  logic next_bound_q;
  logic next_bank_q;
  logic swap_pending_q;
  logic swap_asked;
  logic active_n;
  logic unbound_n;
  logic bound_n;
  logic next_bank_n;
  logic swap_done;
  logic bind_bank;
  logic fetch_bank;

  assign swap_asked = swap_unbound_q | swap_request;
  assign bind_bank  = fetch_start & fetch_next & (fetch_index == 8'd0);

  always_comb begin
    active_n    = active_bank_q;
    unbound_n   = swap_asked;
    bound_n     = next_bound_q;
    next_bank_n = next_bank_q;
    swap_done   = 1'b0;
    if (tick_act & next_bound_q) begin
      active_n  = next_bank_q;
      swap_done = next_bank_q ^ active_bank_q;
      bound_n   = 1'b0;
    end else if (tick_act) begin
      active_n  = active_bank_q ^ swap_asked;
      swap_done = swap_asked;
      unbound_n = 1'b0;
    end
    if (bind_bank) begin
      bound_n     = 1'b1;
      next_bank_n = active_n ^ unbound_n;
      unbound_n   = 1'b0;
    end
  end

  assign fetch_bank = fetch_next ? next_bank_n : active_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank_q  <= 1'b0;
      swap_unbound_q <= 1'b0;
      next_bound_q   <= 1'b0;
      next_bank_q    <= 1'b0;
      swap_pending_q <= 1'b0;
    end else begin
      active_bank_q  <= active_n;
      swap_unbound_q <= unbound_n;
      next_bound_q   <= bound_n;
      next_bank_q    <= next_bank_n;
      swap_pending_q <= unbound_n | (bound_n & (next_bank_n ^ active_n));
    end
  end

  // fetch and slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q             <= MODE_IDLE;
      head_q             <= 1'b0;
      tail_q             <= 1'b0;
      slot_valid_q       <= '0;
      slot_next_q        <= '0;
      slot_tick_fetch_q  <= '0;
      fetch_age_q        <= '0;
      entry_index_q      <= '0;
      entry_bank_q       <= 1'b0;
      outstanding_q      <= '0;
      timing_valid_q     <= 1'b0;
      prefetch_request_q <= 1'b0;
      prefetch_slot_q    <= 1'b0;
    end else begin
      mode_q <= mode_n;
      head_q <= head_n;
      for (int slot = 0; slot < 2; slot++) begin
        if (fetch_start && fetch_slot == 1'(slot)) begin
          slot_valid_q[slot]      <= 1'b1;
          slot_next_q[slot]       <= fetch_next;
          slot_tick_fetch_q[slot] <= tick_fetch;
        end else begin
          slot_valid_q[slot] <= stay[slot];
          slot_next_q[slot]  <= slot_next_q[slot] & ~tick_act;
        end
      end
      if (fetch_start) begin
        tail_q        <= fetch_slot;
        fetch_age_q   <= '0;
        entry_index_q <= fetch_index;
        entry_bank_q  <= fetch_bank;
      end else if (fetch_age_q != 4'd8) begin
        fetch_age_q <= fetch_age_q + 4'd1;
      end
      outstanding_q      <= outstanding_q + {1'b0, prefetch_request_q} - {1'b0, prefetch_done & (outstanding_q != 2'd0)};
      timing_valid_q     <= ~fetch_start & (timing_valid_q | capture);
      prefetch_request_q <= tail_valid & (fetch_age_q == 4'd1) & keep_tail;
      prefetch_slot_q    <= tail_q;
    end
  end

  // entry fields, in cycle F + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_start_q    <= '0;
      entry_length_q   <= '0;
      entry_last_q     <= 1'b0;
      entry_guard_q    <= '0;
      entry_frame_q    <= '0;
      previous_start_q <= '0;
      slot_error_q     <= '0;
      slot_hold_q      <= '0;
    end else begin
      if (decode_fields) begin
        entry_start_q    <= field_start;
        entry_length_q   <= field_length;
        entry_last_q     <= field_last;
        entry_guard_q    <= guard;
        entry_frame_q    <= sf_length;
        previous_start_q <= field_start;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (decode_fields && tail_q == 1'(slot)) begin
          slot_error_q[slot] <= (field_length < 20'(MIN_DWELL_CYCLES)) | ((entry_index_q != 8'd0) & (field_start < previous_start_q));
          slot_hold_q[slot]  <= tail_next & ~tick_act & (sf_length == 24'd0);
        end else if (tick_act) begin
          slot_hold_q[slot] <= 1'b0;
        end
      end
    end
  end

  // placement sums, in cycles F + 3 and F + 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_current_q  <= '0;
      limit_current_q <= '0;
      early_open_q    <= '0;
    end else begin
      if (decode_sums) begin
        base_current_q  <= start_wide - WIDE'(entry_guard_q);
        limit_current_q <= start_wide + WIDE'(entry_length_q);
      end
      if (decode_forms) begin
        early_open_q <= ~base_current_q + WIDE'(9);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        open_run_q[slot]    <= '0;
        close_run_q[slot]   <= '0;
        offset_run_q[slot]  <= '0;
        open_tick_q[slot]   <= '0;
        close_tick_q[slot]  <= '0;
        offset_tick_q[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (decode_forms && tail_q == 1'(slot) && tick_act) begin
          open_run_q[slot]   <= ~base_current_q + WIDE'(2);
          close_run_q[slot]  <= ~limit_current_q + WIDE'(2);
          offset_run_q[slot] <= start_wide + WIDE'(1);
        end else if (decode_forms && tail_q == 1'(slot)) begin
          open_run_q[slot]   <= ~base_run + WIDE'(2);
          close_run_q[slot]  <= ~limit_run + WIDE'(2);
          offset_run_q[slot] <= start_run + WIDE'(1);
        end else if (tick_act) begin
          open_run_q[slot]   <= open_tick_q[slot] - WIDE'(2);
          close_run_q[slot]  <= close_tick_q[slot] - WIDE'(2);
          offset_run_q[slot] <= offset_tick_q[slot] + WIDE'(3);
        end
        if (decode_forms && tail_q == 1'(slot)) begin
          open_tick_q[slot]   <= ~base_current_q + WIDE'(4);
          close_tick_q[slot]  <= ~limit_current_q + WIDE'(4);
          offset_tick_q[slot] <= start_wide - WIDE'(2);
        end
      end
    end
  end

  // window, hop and dwell enable
  logic        window_open_q;
  logic        hop_q;
  logic        hop_slot_q;
  logic [15:0] hop_offset_q;
  logic [3:0]  drain_q;
  logic        dwell_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q    <= '0;
      window_open_q  <= 1'b0;
      hop_q          <= 1'b0;
      hop_slot_q     <= 1'b0;
      hop_offset_q   <= '0;
      drain_q        <= '0;
      dwell_enable_q <= 1'b0;
    end else begin
      if (hop_now) begin
        remaining_q <= ~close_sum[20:0];
      end else if (remaining_q != 21'd0) begin
        remaining_q <= remaining_q - 21'd1;
      end
      window_open_q <= open_next;
      hop_q         <= hop_now;
      if (hop_now) begin
        hop_slot_q   <= head_q;
        hop_offset_q <= saturate_offset(tick_act ? offset_tick_sum : offset_run_sum);
      end
      if (open_next) begin
        drain_q <= 4'(DRAIN_CYCLES);
      end else if (drain_q != 4'd0) begin
        drain_q <= drain_q - 4'd1;
      end
      dwell_enable_q <= open_next | (drain_q != 4'd0);
    end
  end

  // events
  logic event_tick_q;
  logic event_tick_missing_q;
  logic event_tick_early_q;
  logic event_plan_error_q;
  logic event_swap_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_tick_q         <= 1'b0;
      event_tick_missing_q <= 1'b0;
      event_tick_early_q   <= 1'b0;
      event_plan_error_q   <= 1'b0;
      event_swap_done_q    <= 1'b0;
    end else begin
      event_tick_q         <= tick_act;
      event_tick_missing_q <= flywheel;
      event_tick_early_q   <= early;
      event_plan_error_q   <= skip_now;
      event_swap_done_q    <= swap_done;
    end
  end

  // software access, after the predictor on each macro
  logic        software_take;
  logic        software_refuse;
  logic        software_busy;
  logic [2:0]  software_stage_q;
  logic        software_bank_q;
  logic        software_write_q;
  logic        software_error_q;
  logic        plan_done_q;
  logic        plan_error_q;
  logic [63:0] plan_read_data_q;

  assign software_busy   = (software_stage_q != 3'd0) | plan_done_q;
  assign software_take   = memory_request & (memory_target == TARGET_PLAN) & ~software_busy & ~(fetch_start & (fetch_bank == memory_bank));
  assign software_refuse = memory_write & (memory_bank == active_bank_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      software_stage_q <= '0;
      software_bank_q  <= 1'b0;
      software_write_q <= 1'b0;
      software_error_q <= 1'b0;
      plan_done_q      <= 1'b0;
      plan_error_q     <= 1'b0;
      plan_read_data_q <= '0;
    end else begin
      software_stage_q <= {software_stage_q[1:0], software_take};
      if (software_take) begin
        software_bank_q  <= memory_bank;
        software_write_q <= memory_write;
        software_error_q <= software_refuse;
      end
      plan_done_q <= software_stage_q[2];
      if (software_stage_q[2]) begin
        plan_error_q     <= software_error_q;
        plan_read_data_q <= software_write_q ? 64'd0 : read_data_q[software_bank_q];
      end else begin
        plan_error_q <= 1'b0;
      end
    end
  end

  // macro pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable_q     <= '0;
      ram_write_q      <= '0;
      ram_address_q[0] <= '0;
      ram_address_q[1] <= '0;
      ram_write_data_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (fetch_start && fetch_bank == 1'(bank)) begin
          ram_enable_q[bank]  <= 1'b1;
          ram_write_q[bank]   <= 1'b0;
          ram_address_q[bank] <= fetch_index;
        end else if (software_take && !software_refuse && memory_bank == 1'(bank)) begin
          ram_enable_q[bank]  <= 1'b1;
          ram_write_q[bank]   <= memory_write;
          ram_address_q[bank] <= memory_index;
        end else begin
          ram_enable_q[bank] <= 1'b0;
          ram_write_q[bank]  <= 1'b0;
        end
      end
      if (software_take && memory_write) begin
        ram_write_data_q <= memory_write_data;
      end
    end
  end

  assign window_open        = window_open_q;
  assign hop                = hop_q;
  assign hop_slot           = hop_slot_q;
  assign hop_offset         = hop_offset_q;
  assign dwell_enable       = dwell_enable_q;
  assign prefetch_request   = prefetch_request_q;
  assign prefetch_slot      = prefetch_slot_q;
  assign prefetch_beam      = prefetch_request_q ? field_beam : 8'd0;
  assign plan_done          = plan_done_q;
  assign plan_error         = plan_error_q;
  assign plan_read_data     = plan_read_data_q;
  assign active_bank        = active_bank_q;
  assign swap_pending       = swap_pending_q;
  assign event_tick         = event_tick_q;
  assign event_tick_missing = event_tick_missing_q;
  assign event_tick_early   = event_tick_early_q;
  assign event_plan_error   = event_plan_error_q;
  assign event_swap_done    = event_swap_done_q;

endmodule
