// Picture content and TAP state helpers for the top-level testbench
package refs_tb_pkg;
  import refs_model_pkg::*;

  typedef enum int {
    CONTENT_GRADIENT,
    CONTENT_NOISE,
    CONTENT_WHITE
  } content_t;

  function automatic int clamp_sample(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  // Folds a ramp back and forth over 0 to 1023, so any slope stays in range
  function automatic int fold(int value);
    value = value % 2046;
    if (value < 0) value += 2046;
    return value > 1023 ? 2046 - value : value;
  endfunction

  // Gradient: a tilted plane with a slope of 0 to 3 codes a sample each way
  // and noise of +-4 codes. Noise: every sample uniform over 0 to 1023.
  // White: a steep ramp clipped at 1023, so about half the picture holds
  // 2x2 groups of clipped samples, with mild noise below the clip.
  function automatic picture make_picture(int tiles_wide, int tiles_high, content_t content);
    picture pic;
    int slope_x;
    int slope_y;
    int offset;
    pic = new(32 * tiles_wide, 32 * tiles_high);
    slope_x = $urandom_range(0, 3);
    slope_y = $urandom_range(0, 3);
    offset = $urandom_range(0, 1023);
    for (int y = 0; y < pic.height; y++)
      for (int x = 0; x < pic.width; x++) begin
        int value;
        case (content)
          CONTENT_NOISE: value = $urandom_range(0, 1023);
          CONTENT_WHITE: begin
            value = 600 + 8 * ((x + y) % 128) + $urandom_range(0, 6) - 3;
            if (((x / 8) + (y / 8)) % 3 == 0) value = 1023;
          end
          default: value = fold(offset + slope_x * x + slope_y * y) + $urandom_range(0, 8) - 4;
        endcase
        pic.put(0, y, x, clamp_sample(value));
      end
    pic.build_levels();
    return pic;
  endfunction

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

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

endpackage
