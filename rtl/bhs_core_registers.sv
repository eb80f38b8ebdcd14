module bhs_core_registers (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         register_request,
  input  logic         register_write,
  input  logic [15:0]  register_address,
  input  logic [31:0]  register_write_data,
  output logic         register_done,
  output logic         register_error,
  output logic [31:0]  register_read_data,

  output logic         ctrl_enable,
  output logic         ctrl_swap_request,
  output logic [15:0]  ctrl_guard,
  output logic [23:0]  ctrl_sf_length,
  output logic [16:0]  ctrl_loop_config,
  output logic [4:0]   ctrl_beam_mask,

  output logic         memory_request,
  output logic         memory_write,
  output logic [1:0]   memory_target,
  output logic         memory_bank,
  output logic [7:0]   memory_index,
  output logic [127:0] memory_write_data,
  output logic [4:0]   memory_mask,
  input  logic         plan_done,
  input  logic         plan_error,
  input  logic [63:0]  plan_read_data,
  input  logic         state_done,
  input  logic [127:0] state_read_data,

  input  logic         window_open,
  input  logic         dwell_enable,
  input  logic         pass_busy,
  input  logic [2:0]   fifo_level,
  input  logic         active_bank,
  input  logic         swap_pending,

  input  logic         event_tick,
  input  logic         event_tick_missing,
  input  logic         event_tick_early,
  input  logic         event_plan_error,
  input  logic         event_swap_done,
  input  logic         event_detection,
  input  logic         event_fifo_overflow,
  input  logic         event_writeback_dropped,
  input  logic         event_capture_missed,

  output logic         core_irq
);

  localparam logic [31:0] BLOCK_ID = 32'h4248_5301;

  // register word index, address bits 6:2
  localparam logic [4:0] INDEX_ID             = 5'd0;
  localparam logic [4:0] INDEX_CTRL           = 5'd1;
  localparam logic [4:0] INDEX_STATUS         = 5'd2;
  localparam logic [4:0] INDEX_IRQ_STATUS     = 5'd3;
  localparam logic [4:0] INDEX_IRQ_ENABLE     = 5'd4;
  localparam logic [4:0] INDEX_GUARD          = 5'd5;
  localparam logic [4:0] INDEX_SF_LENGTH      = 5'd6;
  localparam logic [4:0] INDEX_LOOP_CONFIG    = 5'd7;
  localparam logic [4:0] INDEX_BEAM_MASK      = 5'd8;
  localparam logic [4:0] INDEX_DETECTIONS     = 5'd9;
  localparam logic [4:0] INDEX_DROPS          = 5'd10;
  localparam logic [4:0] INDEX_PLAN_ERRORS    = 5'd11;
  localparam logic [4:0] INDEX_CAPTURE_MISSES = 5'd12;
  localparam logic [4:0] INDEX_STAGING0       = 5'd16;
  localparam logic [4:0] INDEX_STAGING1       = 5'd17;
  localparam logic [4:0] INDEX_STAGING2       = 5'd18;
  localparam logic [4:0] INDEX_STAGING3       = 5'd19;

  localparam logic [1:0] TARGET_BEAM    = 2'd0;
  localparam logic [1:0] TARGET_HISTORY = 2'd1;
  localparam logic [1:0] TARGET_PLAN    = 2'd2;
  localparam logic [1:0] TARGET_CAPTURE = 2'd3;

  // registers
  logic [8:0]   irq_status;
  logic [8:0]   irq_enable;
  logic [15:0]  detection_count;
  logic [15:0]  drop_count;
  logic [15:0]  plan_error_count;
  logic [15:0]  capture_miss_count;
  logic [127:0] staging;

  // access state
  logic         busy;
  logic [1:0]   memory_word;

  // address decode
  logic [4:0]   register_index;
  logic         word_aligned;
  logic         register_page;
  logic         beam_window;
  logic         history_window;
  logic         plan_window;
  logic         capture_window;
  logic         memory_window;
  logic [1:0]   window_target;
  logic [1:0]   window_word;
  logic         window_bank;
  logic [7:0]   window_index;
  logic         last_word;

  assign register_index = register_address[6:2];
  assign word_aligned   = register_address[1:0] == 2'd0;
  assign register_page  = word_aligned & (register_address[15:7] == 9'd0);
  assign beam_window    = word_aligned & (register_address[15:12] == 4'h1);
  assign history_window = word_aligned & (register_address[15:11] == 5'b00100);
  assign plan_window    = word_aligned & (register_address[15:12] == 4'h4);
  assign capture_window = word_aligned & (register_address[15:12] == 4'h6);
  assign memory_window  = beam_window | history_window | plan_window | capture_window;

  always_comb begin
    window_target = TARGET_CAPTURE;
    window_word   = {1'b0, register_address[2]};
    window_bank   = register_address[11];
    window_index  = register_address[10:3];
    last_word     = register_address[2];
    if (beam_window) begin
      window_target = TARGET_BEAM;
      window_word   = register_address[3:2];
      window_bank   = 1'b0;
      window_index  = register_address[11:4];
      last_word     = register_address[3:2] == 2'd3;
    end else if (history_window) begin
      window_target = TARGET_HISTORY;
      window_bank   = 1'b0;
    end else if (plan_window) begin
      window_target = TARGET_PLAN;
    end
  end

  // register reads and write checks
  logic        register_mapped;
  logic        register_writable;
  logic [31:0] register_value;

  always_comb begin
    register_mapped   = 1'b1;
    register_writable = 1'b1;
    register_value    = '0;
    case (register_index)
      INDEX_ID: begin
        register_value    = BLOCK_ID;
        register_writable = 1'b0;
      end
      INDEX_CTRL: begin
        register_value = {23'd0, active_bank, 6'd0, swap_pending, ctrl_enable};
      end
      INDEX_STATUS: begin
        register_value    = {26'd0, fifo_level, pass_busy, dwell_enable, window_open};
        register_writable = 1'b0;
      end
      INDEX_IRQ_STATUS: begin
        register_value = {23'd0, irq_status};
      end
      INDEX_IRQ_ENABLE: begin
        register_value = {23'd0, irq_enable};
      end
      INDEX_GUARD: begin
        register_value = {16'd0, ctrl_guard};
      end
      INDEX_SF_LENGTH: begin
        register_value = {8'd0, ctrl_sf_length};
      end
      INDEX_LOOP_CONFIG: begin
        register_value = {15'd0, ctrl_loop_config};
      end
      INDEX_BEAM_MASK: begin
        register_value = {27'd0, ctrl_beam_mask};
      end
      INDEX_DETECTIONS: begin
        register_value    = {16'd0, detection_count};
        register_writable = 1'b0;
      end
      INDEX_DROPS: begin
        register_value    = {16'd0, drop_count};
        register_writable = 1'b0;
      end
      INDEX_PLAN_ERRORS: begin
        register_value    = {16'd0, plan_error_count};
        register_writable = 1'b0;
      end
      INDEX_CAPTURE_MISSES: begin
        register_value    = {16'd0, capture_miss_count};
        register_writable = 1'b0;
      end
      INDEX_STAGING0: begin
        register_value = staging[31:0];
      end
      INDEX_STAGING1: begin
        register_value = staging[63:32];
      end
      INDEX_STAGING2: begin
        register_value = staging[95:64];
      end
      INDEX_STAGING3: begin
        register_value = staging[127:96];
      end
      default: begin
        register_mapped = 1'b0;
      end
    endcase
  end

  // access classes
  logic access_start;
  logic register_access;
  logic register_refused;
  logic memory_access;
  logic immediate_error;
  logic register_store;
  logic staging_store;

  assign access_start     = register_request & ~busy;
  assign register_access  = register_page & register_mapped;
  assign register_refused = register_write & ~register_writable;
  assign memory_access    = memory_window & ~(register_write & (capture_window | ~last_word));
  assign immediate_error  = (~register_access & ~memory_window)
                          | (register_access & register_refused)
                          | (memory_window & register_write & capture_window);
  assign register_store   = access_start & register_write & register_access & ~register_refused;
  assign staging_store    = access_start & register_write & memory_window & ~capture_window;

  // memory answer
  logic        memory_done;
  logic [31:0] memory_word_data;

  assign memory_done = memory_request & (memory_target == TARGET_PLAN ? plan_done : state_done);

  always_comb begin
    case (memory_target)
      TARGET_BEAM: begin
        memory_word_data = state_read_data[32 * memory_word +: 32];
      end
      TARGET_HISTORY: begin
        memory_word_data = state_read_data[32 * memory_word[0] +: 32];
      end
      TARGET_PLAN: begin
        memory_word_data = plan_read_data[32 * memory_word[0] +: 32];
      end
      default: begin
        memory_word_data = memory_word[0] ? {16'd0, state_read_data[47:32]} : state_read_data[31:0];
      end
    endcase
  end

  // access sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      register_done      <= 1'b0;
      register_error     <= 1'b0;
      register_read_data <= '0;
      memory_request     <= 1'b0;
      memory_write       <= 1'b0;
      memory_target      <= '0;
      memory_bank        <= 1'b0;
      memory_index       <= '0;
      memory_mask        <= '0;
      memory_word        <= '0;
    end else begin
      register_done <= 1'b0;

      if (access_start) begin
        busy <= 1'b1;
        if (memory_access) begin
          memory_request <= 1'b1;
          memory_write   <= register_write;
          memory_target  <= window_target;
          memory_bank    <= window_bank;
          memory_index   <= window_index;
          memory_mask    <= beam_window ? ctrl_beam_mask : 5'h1F;
          memory_word    <= window_word;
        end else begin
          register_done      <= 1'b1;
          register_error     <= immediate_error;
          register_read_data <= (register_write || immediate_error) ? '0 : register_value;
        end
      end else if (memory_done) begin
        memory_request     <= 1'b0;
        register_done      <= 1'b1;
        register_error     <= memory_target == TARGET_PLAN && plan_error;
        register_read_data <= (memory_write || (memory_target == TARGET_PLAN && plan_error)) ? '0 : memory_word_data;
      end else if (register_done) begin
        busy <= 1'b0;
      end
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable       <= 1'b0;
      ctrl_swap_request <= 1'b0;
      irq_enable        <= '0;
      ctrl_guard        <= 16'd64;
      ctrl_sf_length    <= '0;
      ctrl_loop_config  <= 17'h19222;
      ctrl_beam_mask    <= 5'h1F;
    end else begin
      ctrl_swap_request <= 1'b0;
      if (register_store) begin
        case (register_index)
          INDEX_CTRL: begin
            ctrl_enable       <= register_write_data[0];
            ctrl_swap_request <= register_write_data[1];
          end
          INDEX_IRQ_ENABLE: begin
            irq_enable <= register_write_data[8:0];
          end
          INDEX_GUARD: begin
            ctrl_guard <= register_write_data[15:0];
          end
          INDEX_SF_LENGTH: begin
            ctrl_sf_length <= register_write_data[23:0];
          end
          INDEX_LOOP_CONFIG: begin
            ctrl_loop_config <= register_write_data[16:0];
          end
          INDEX_BEAM_MASK: begin
            ctrl_beam_mask <= register_write_data[4:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // staging register, one word for a register write or a memory window write
  logic [1:0] staging_word;

  always_comb begin
    staging_word = register_index[1:0];
    if (memory_window) begin
      staging_word = window_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (staging_store || (register_store && register_index[4])) begin
      // one constant select a word keeps every write inside the register
      for (int word = 0; word < 4; word++) begin
        if (staging_word == 2'(word)) begin
          staging[32 * word +: 32] <= register_write_data;
        end
      end
    end
  end

  assign memory_write_data = staging;

  // interrupt status, an event beats a clear in the same cycle
  logic [8:0] irq_events;
  logic [8:0] irq_clear;

  assign irq_events = {event_swap_done,
                       event_fifo_overflow,
                       event_capture_missed,
                       event_writeback_dropped,
                       event_tick_early,
                       event_tick_missing,
                       event_plan_error,
                       event_tick,
                       event_detection};

  assign irq_clear = (register_store && register_index == INDEX_IRQ_STATUS) ? register_write_data[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  // The AXI side samples core_irq on its own edges, so it is cleared on a
  // clock edge rather than by the asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_irq <= 1'b0;
    end else begin
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_count    <= '0;
      drop_count         <= '0;
      plan_error_count   <= '0;
      capture_miss_count <= '0;
    end else begin
      if (event_detection) begin
        detection_count <= detection_count + 16'd1;
      end
      if (event_writeback_dropped) begin
        drop_count <= drop_count + 16'd1;
      end
      if (event_plan_error) begin
        plan_error_count <= plan_error_count + 16'd1;
      end
      if (event_capture_missed) begin
        capture_miss_count <= capture_miss_count + 16'd1;
      end
    end
  end

endmodule
