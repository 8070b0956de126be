module trk_tap (
  input  logic        tck,
  input  logic        rst_tck_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start_toggle,
  output logic [1:0]  mbist_mode,
  input  logic        mbist_done,
  input  logic [15:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STAT   = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h17A4_C001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic        done_synced;
  logic        done_seen;
  logic        done_held;
  logic [15:0] fail_held;
  logic        start_update;

  // controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update stage, on the falling edge as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // status from the core clock domain
  trk_sync u_done_sync (
    .clk   (tck),
    .rst_n (rst_tck_n),
    .d     (mbist_done),
    .q     (done_synced)
  );

  // The status is copied on the tck side one edge after the synchronized done
  // rises, when the fail bits have been still for two tck periods, and the
  // copy is what a capture reads. It is dropped when the synchronized done
  // falls and at this TAP's own start, and is not taken again until done has
  // been seen low, so a core reset or a start never shows a partial result.
  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      done_seen <= 1'b0;
      done_held <= 1'b0;
      fail_held <= '0;
    end else begin
      done_seen <= done_synced;
      if (!done_synced || start_update) begin
        done_held <= 1'b0;
        fail_held <= '0;
      end else if (!done_seen) begin
        done_held <= 1'b1;
        fail_held <= mbist_fail;
      end
    end
  end

  // data registers share one shift register, entered at the top bit of the
  // selected length
  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    unique case (instruction)
      IDCODE:     dr_shifted[31] = tdi;
      MBIST_CTRL: dr_shifted[2] = tdi;
      MBIST_STAT: dr_shifted[17] = tdi;
      default:    dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      unique case (instruction)
        IDCODE:     dr_shift <= IDCODE_VALUE;
        MBIST_STAT: dr_shift <= {14'd0, fail_held, done_held && fail_held == '0, done_held};
        default:    dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // memory test start
  assign start_update = state == UPDATE_DR && instruction == MBIST_CTRL && dr_shift[0];

  // Mode and toggle have no reset, so that a TAP reset leaves a running test
  // and its start alone once the update is made. Both move on the falling
  // edge in Update-DR. The mode then holds until the next start, four tck
  // cycles later at the earliest, well past the two clk cycles that the
  // toggle takes through its synchronizer.
  always_ff @(negedge tck) begin
    if (start_update) begin
      mbist_mode <= dr_shift[2:1];
    end
  end

  // written as if/else so that an unknown power-up value resolves on the
  // first start in a four-state simulation
  always_ff @(negedge tck) begin
    if (start_update) begin
      if (mbist_start_toggle) begin
        mbist_start_toggle <= 1'b0;
      end else begin
        mbist_start_toggle <= 1'b1;
      end
    end
  end

  // test data out
  always_ff @(negedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
