// The TAP controller, instruction register, IDCODE and BYPASS follow IEEE
// 1149.1, beside two BIST registers. With no boundary-scan register,
// SAMPLE/PRELOAD and EXTEST select BYPASS, and TDO is 0 outside the shifts.
// Its flops are cleared directly by tap_trst_n and keep their state through
// scan, so none of them is a scan flop. A BIST start leaves as a request level
// that the core side acknowledges, and the BIST status is captured only while
// the synchronized done is set.
module refs_tap (
  input  logic       tap_tck,
  input  logic       tap_trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,

  output logic       bist_start_request,
  input  logic       bist_start_acknowledge,
  input  logic       bist_done,
  input  logic       bist_fail,
  input  logic [2:0] bist_part,
  input  logic [2:0] bist_sram,
  input  logic [7:0] bist_addr
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1E5F_0001;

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
  } state_t;

  state_t state;
  state_t state_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0101;
        SHIFT_IR:         ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data registers
  logic        done_seen;
  logic        acknowledge_seen;
  logic [15:0] status;
  logic [31:0] dr_shift;

  refs_sync u_done_sync (
    .clk (tap_tck),
    .d   (bist_done),
    .q   (done_seen)
  );

  refs_sync u_acknowledge_sync (
    .clk (tap_tck),
    .d   (bist_start_acknowledge),
    .q   (acknowledge_seen)
  );

  assign status = done_seen ? {bist_addr, bist_sram, bist_part, bist_fail, 1'b1} : 16'd0;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= IDCODE;
        IR_BIST_STATUS: dr_shift <= {16'd0, status};
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {16'd0, tap_tdi, dr_shift[15:1]};
        default:        dr_shift <= {31'd0, tap_tdi};
      endcase
    end
  end

  // BIST start request, held until the core side acknowledges it
  // IEEE 1149.1 updates a data register on the falling edge of TCK in
  // Update-DR, so the request rises there, also when TCK then stops low.
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      bist_start_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[0]) begin
      bist_start_request <= 1'b1;
    end else if (acknowledge_seen) begin
      bist_start_request <= 1'b0;
    end
  end

  // TDO from the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
