// Machine-step MAC engine

module mac_engine
  import avesta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // step timing
  input  logic [5:0]  ms_slot,
  input  logic        take,
  input  logic        ms_run_start,
  input  logic        running,

  // switch solver
  input  logic [23:0] vs_a,
  input  logic [23:0] vs_b,
  input  logic [23:0] vs_c,
  input  logic [2:0]  vs_count,
  input  logic [15:0] r_leg_a,
  input  logic [15:0] r_leg_b,
  input  logic [15:0] r_leg_c,

  // plant and constants
  input  logic [23:0] in_plant_speed,
  input  logic [16:0] const_r_s,
  input  logic [16:0] const_k_w,
  input  logic [16:0] const_k_tq,

  // map lookup
  output logic        lookup_start,
  input  logic [23:0] row_i_d_0,
  input  logic [23:0] row_i_d_1,
  input  logic [23:0] row_i_q_0,
  input  logic [23:0] row_i_q_1,
  input  logic [23:0] row_g_d_0,
  input  logic [23:0] row_g_d_1,
  input  logic [23:0] row_g_q_0,
  input  logic [23:0] row_g_q_1,
  input  logic [8:0]  row_weight_low,
  input  logic [8:0]  row_weight_high,

  // sine lookup
  input  logic [17:0] cos_a,
  input  logic [17:0] cos_b,
  input  logic [17:0] cos_c,
  input  logic [17:0] sin_a,
  input  logic [17:0] sin_b,
  input  logic [17:0] sin_c,
  input  logic [17:0] cos_previous_a,
  input  logic [17:0] cos_previous_b,
  input  logic [17:0] cos_previous_c,
  input  logic [17:0] sin_previous_a,
  input  logic [17:0] sin_previous_b,
  input  logic [17:0] sin_previous_c,
  input  logic [17:0] cos_double_a,
  input  logic [17:0] cos_double_b,
  input  logic [17:0] cos_double_c,

  // companion set
  output logic [17:0] cset_y_a,
  output logic [17:0] cset_y_b,
  output logic [17:0] cset_y_c,
  output logic [17:0] cset_nu_a,
  output logic [17:0] cset_nu_b,
  output logic [17:0] cset_nu_c,
  output logic [17:0] cset_rs,
  output logic [23:0] cset_e_a,
  output logic [23:0] cset_e_b,
  output logic [23:0] cset_e_c,
  output logic [23:0] cset_en,
  output logic [39:0] cset_x_a,
  output logic [39:0] cset_x_b,
  output logic [39:0] cset_x_c,
  output logic        cset_commit,

  // torque and status
  output logic        torque_valid,
  output logic [15:0] torque_value,
  output logic [23:0] psi_d_now,
  output logic [23:0] psi_q_now,
  output logic        flag_reseed,
  output logic [3:0]  settle_count
);

  localparam int ML = MACHINE_STEP_CYCLES;
  localparam int SHIFT_COUNT = 10;
  localparam int SHIFTS [SHIFT_COUNT] = '{10, 11, 12, 16, 17, 18, 20, 21, 22, 24};
  localparam int DIVIDE_CYCLES = 12;
  localparam int SUM_DIVIDE_CYCLES = 9;
  localparam logic ADD = 1'b0;
  localparam logic SUBTRACT = 1'b1;

  // micro-program fields
  typedef enum logic [1:0] {
    PART_NONE, PART_A, PART_B1, PART_B2
  } part_t;

  typedef enum logic [5:0] {
    A_NONE,
    A_VS_A, A_VS_B, A_VS_C, A_OMEGA, A_W,
    A_E_D, A_E_Q, A_E_D_PREVIOUS, A_E_Q_PREVIOUS,
    A_I_D, A_I_Q, A_I_D_SHIFTED, A_I_Q_SHIFTED, A_G_STAR,
    A_ROW_I_D_0, A_ROW_I_D_1, A_ROW_I_Q_0, A_ROW_I_Q_1,
    A_ROW_G_D_0, A_ROW_G_D_1, A_ROW_G_Q_0, A_ROW_G_Q_1,
    A_SIGMA_DOUBLE, A_H, A_EC_D, A_EC_Q, A_EC_D_PREVIOUS, A_EC_Q_PREVIOUS,
    A_R_A, A_R_B, A_R_C,
    A_Y_A, A_Y_B, A_Y_C, A_Y_A_PREVIOUS, A_Y_B_PREVIOUS, A_Y_C_PREVIOUS,
    A_P, A_EY, A_FLUX_CHANGE, A_D,
    A_SOURCES
  } source_a_t;

  typedef enum logic [5:0] {
    B_NONE,
    B_COS_A, B_COS_B, B_COS_C, B_SIN_A, B_SIN_B, B_SIN_C,
    B_COS_PREVIOUS_A, B_COS_PREVIOUS_B, B_COS_PREVIOUS_C,
    B_SIN_PREVIOUS_A, B_SIN_PREVIOUS_B, B_SIN_PREVIOUS_C,
    B_COS_DOUBLE_A, B_COS_DOUBLE_B, B_COS_DOUBLE_C,
    B_STEP_COUNT, B_K_W, B_R_S, B_K_TQ, B_ROW_LOW, B_ROW_HIGH,
    B_R_LEG_A, B_R_LEG_B, B_R_LEG_C,
    B_SIGMA_PLUS_ONE, B_H, B_CONST_4096, B_FLUX_D, B_FLUX_Q,
    B_S_SHIFTED_A, B_S_SHIFTED_B, B_S_SHIFTED_C,
    B_Q_A, B_Q_B, B_Q_C,
    B_PSI_D, B_PSI_Q, B_PSI_D_PREVIOUS, B_PSI_Q_PREVIOUS, B_RS,
    B_E_SHIFTED_A, B_E_SHIFTED_B, B_E_SHIFTED_C, B_E_SHIFTED_A_PREVIOUS,
    B_LEFT_OUT, B_PROJECT_A, B_PROJECT_B,
    B_SOURCES
  } source_b_t;

  typedef enum logic [2:0] {
    START_NONE, START_ZERO, START_PSI_D, START_PSI_Q,
    START_S_BIAS, START_Q_BIAS, START_CARRY
  } start_t;

  // The dividers write R_SIGMA, R_FLUX_D, R_FLUX_Q and R_RS, the lanes every other result.
  typedef enum logic [5:0] {
    R_NONE,
    R_PSI_D, R_PSI_Q, R_W, R_E_D, R_E_Q, R_I_D, R_I_Q, R_G_D, R_G_Q,
    R_SIGMA, R_FLUX_D, R_FLUX_Q, R_H, R_EC_D, R_EC_Q, R_D,
    R_S_A, R_S_B, R_S_C, R_Q_A, R_Q_B, R_Q_C,
    R_R_A, R_R_B, R_R_C, R_Y_A, R_Y_B, R_Y_C, R_E_A, R_E_B, R_E_C,
    R_SY, R_P, R_TQ,
    R_RS, R_NU_A, R_NU_B, R_NU_C, R_EY, R_EN, R_X_A, R_X_B,
    RESULT_COUNT
  } result_t;

  typedef struct packed {
    part_t     part;
    source_a_t a;
    source_b_t b;
    logic      negate;
    start_t    start;
    result_t   result;
  } micro_t;

  localparam micro_t IDLE = '{PART_NONE, A_NONE, B_NONE, ADD, START_NONE, R_NONE};

  function automatic int place(input int slot, input int lane);
    return slot * 4 + lane;
  endfunction

  // Each entry is one product term fetched in that slot by that lane. A term with a start code begins a new
  // sum, and the term that names a result is its last one: the lane writes that result two cycles later.
  // Sources marked PREVIOUS read the copy taken when the value was last replaced, because a newer part has
  // already overwritten the value that this older part still needs.
  function automatic micro_t microcode(input int lane, input int slot);
    if (MAC_LANES == 4) begin
      // 4 lanes, 18-cycle step
      case (place(slot, lane))
        place(0, 0):    return '{PART_A,   A_OMEGA,            B_K_W,              ADD,       START_ZERO,     R_W};
        place(0, 1):    return '{PART_B1,  A_D,                B_PROJECT_A,        ADD,       START_ZERO,     R_X_A};
        place(0, 2):    return '{PART_A,   A_VS_A,             B_COS_A,            ADD,       START_PSI_D,    R_NONE};
        place(0, 3):    return '{PART_A,   A_VS_A,             B_SIN_A,            SUBTRACT,  START_PSI_Q,    R_NONE};

        place(1, 2):    return '{PART_A,   A_VS_B,             B_COS_B,            ADD,       START_NONE,     R_NONE};
        place(1, 3):    return '{PART_A,   A_VS_B,             B_SIN_B,            SUBTRACT,  START_NONE,     R_NONE};

        place(2, 1):    return '{PART_B2,  A_Y_A,              B_E_SHIFTED_A,      ADD,       START_ZERO,     R_NONE};
        place(2, 2):    return '{PART_A,   A_VS_C,             B_COS_C,            ADD,       START_NONE,     R_NONE};
        place(2, 3):    return '{PART_A,   A_VS_C,             B_SIN_C,            SUBTRACT,  START_NONE,     R_NONE};

        place(3, 0):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_A,     ADD,       START_S_BIAS,   R_NONE};
        place(3, 1):    return '{PART_B2,  A_Y_B,              B_E_SHIFTED_B,      ADD,       START_NONE,     R_NONE};
        place(3, 2):    return '{PART_A,   A_E_D,              B_STEP_COUNT,       SUBTRACT,  START_NONE,     R_PSI_D};
        place(3, 3):    return '{PART_A,   A_E_Q,              B_STEP_COUNT,       SUBTRACT,  START_NONE,     R_PSI_Q};

        place(4, 0):    return '{PART_B1,  A_H,                B_R_LEG_A,          ADD,       START_NONE,     R_S_A};
        place(4, 1):    return '{PART_B2,  A_Y_C,              B_E_SHIFTED_C,      ADD,       START_NONE,     R_EY};
        place(4, 2):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_B,     ADD,       START_S_BIAS,   R_NONE};
        place(4, 3):    return '{PART_A,   A_I_Q_SHIFTED,      B_R_S,              ADD,       START_ZERO,     R_NONE};

        place(5, 0):    return '{PART_B1,  A_EC_D,             B_COS_PREVIOUS_C,   ADD,       START_ZERO,     R_NONE};
        place(5, 1):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_C,     ADD,       START_S_BIAS,   R_NONE};
        place(5, 2):    return '{PART_B1,  A_H,                B_R_LEG_B,          ADD,       START_NONE,     R_S_B};
        place(5, 3):    return '{PART_A,   A_W,                B_PSI_D,            ADD,       START_NONE,     R_E_Q};

        place(6, 0):    return '{PART_B1,  A_EC_Q,             B_SIN_PREVIOUS_C,   SUBTRACT,  START_NONE,     R_E_C};
        place(6, 1):    return '{PART_B1,  A_H,                B_R_LEG_C,          ADD,       START_NONE,     R_S_C};
        place(6, 2):    return '{PART_A,   A_I_D_SHIFTED,      B_R_S,              ADD,       START_ZERO,     R_NONE};
        place(6, 3):    return '{PART_B1,  A_EC_D,             B_COS_PREVIOUS_B,   ADD,       START_ZERO,     R_NONE};

        place(7, 0):    return '{PART_B1,  A_R_A,              B_S_SHIFTED_A,      SUBTRACT,  START_Q_BIAS,   R_Q_A};
        place(7, 1):    return '{PART_B1,  A_D,                B_PROJECT_B,        ADD,       START_ZERO,     R_X_B};
        place(7, 2):    return '{PART_A,   A_W,                B_PSI_Q_PREVIOUS,   SUBTRACT,  START_NONE,     R_E_D};
        place(7, 3):    return '{PART_B1,  A_EC_Q,             B_SIN_PREVIOUS_B,   SUBTRACT,  START_NONE,     R_E_B};

        place(8, 0):    return '{PART_A,   A_FLUX_CHANGE,      B_LEFT_OUT,         ADD,       START_CARRY,    R_D};
        place(8, 1):    return '{PART_B1,  A_R_B,              B_S_SHIFTED_B,      SUBTRACT,  START_Q_BIAS,   R_Q_B};
        place(8, 2):    return '{PART_B1,  A_I_Q,              B_PSI_D_PREVIOUS,   ADD,       START_ZERO,     R_NONE};
        place(8, 3):    return '{PART_B1,  A_EC_D,             B_COS_PREVIOUS_A,   ADD,       START_ZERO,     R_NONE};

        place(9, 0):    return '{PART_B1,  A_R_C,              B_S_SHIFTED_C,      SUBTRACT,  START_Q_BIAS,   R_Q_C};
        place(9, 2):    return '{PART_B1,  A_I_D,              B_PSI_Q_PREVIOUS,   SUBTRACT,  START_NONE,     R_P};
        place(9, 3):    return '{PART_B1,  A_EC_Q,             B_SIN_PREVIOUS_A,   SUBTRACT,  START_NONE,     R_E_A};

        place(10, 0):   return '{PART_B2,  A_Y_A,              B_RS,               ADD,       START_ZERO,     R_NU_A};
        place(10, 1):   return '{PART_B2,  A_Y_B,              B_RS,               ADD,       START_ZERO,     R_NU_B};
        place(10, 2):   return '{PART_B1,  A_R_A,              B_Q_A,              ADD,       START_ZERO,     R_R_A};
        place(10, 3):   return '{PART_B2,  A_Y_C,              B_RS,               ADD,       START_ZERO,     R_NU_C};

        place(11, 2):   return '{PART_B1,  A_R_B,              B_Q_B,              ADD,       START_ZERO,     R_R_B};

        place(12, 0):   return '{PART_B1,  A_R_C,              B_Q_C,              ADD,       START_ZERO,     R_R_C};
        place(12, 1):   return '{PART_B1,  A_P,                B_K_TQ,             ADD,       START_ZERO,     R_TQ};
        place(12, 2):   return '{PART_B2,  A_EY,               B_RS,               ADD,       START_ZERO,     R_EN};

        place(13, 0):   return '{PART_B1,  A_R_A,              B_H,                ADD,       START_ZERO,     R_Y_A};
        place(13, 1):   return '{PART_A,   A_ROW_G_Q_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(13, 2):   return '{PART_B1,  A_R_A,              B_H,                ADD,       START_ZERO,     R_NONE};
        place(13, 3):   return '{PART_A,   A_ROW_G_D_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};

        place(14, 0):   return '{PART_A,   A_ROW_I_D_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(14, 1):   return '{PART_A,   A_ROW_G_Q_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_G_Q};
        place(14, 2):   return '{PART_B1,  A_R_B,              B_H,                ADD,       START_NONE,     R_NONE};
        place(14, 3):   return '{PART_A,   A_ROW_G_D_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_G_D};

        place(15, 0):   return '{PART_A,   A_ROW_I_D_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_I_D};
        place(15, 2):   return '{PART_B1,  A_R_C,              B_H,                ADD,       START_NONE,     R_SY};
        place(15, 3):   return '{PART_B1,  A_R_B,              B_H,                ADD,       START_ZERO,     R_Y_B};

        place(16, 0):   return '{PART_A,   A_E_D,              B_CONST_4096,       ADD,       START_ZERO,     R_NONE};
        place(16, 1):   return '{PART_B1,  A_R_C,              B_H,                ADD,       START_ZERO,     R_Y_C};
        place(16, 2):   return '{PART_A,   A_ROW_I_Q_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(16, 3):   return '{PART_A,   A_E_Q,              B_CONST_4096,       ADD,       START_ZERO,     R_NONE};

        place(17, 0):   return '{PART_A,   A_W,                B_FLUX_Q,           ADD,       START_NONE,     R_EC_D};
        place(17, 1):   return '{PART_A,   A_G_STAR,           B_SIGMA_PLUS_ONE,   ADD,       START_ZERO,     R_H};
        place(17, 2):   return '{PART_A,   A_ROW_I_Q_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_I_Q};
        place(17, 3):   return '{PART_A,   A_W,                B_FLUX_D,           SUBTRACT,  START_NONE,     R_EC_Q};

        default:        return IDLE;
      endcase
    end else if (MAC_LANES == 3) begin
      // 3 lanes, 24-cycle step
      case (place(slot, lane))
        place(0, 0):    return '{PART_A,   A_VS_A,             B_COS_A,            ADD,       START_PSI_D,    R_NONE};
        place(0, 1):    return '{PART_B2,  A_Y_A,              B_E_SHIFTED_A,      ADD,       START_ZERO,     R_NONE};
        place(0, 2):    return '{PART_A,   A_OMEGA,            B_K_W,              ADD,       START_ZERO,     R_W};

        place(1, 0):    return '{PART_A,   A_VS_B,             B_COS_B,            ADD,       START_NONE,     R_NONE};
        place(1, 1):    return '{PART_B2,  A_Y_B,              B_E_SHIFTED_B,      ADD,       START_NONE,     R_NONE};
        place(1, 2):    return '{PART_B1,  A_EC_D,             B_COS_PREVIOUS_A,   ADD,       START_ZERO,     R_NONE};

        place(2, 0):    return '{PART_A,   A_VS_C,             B_COS_C,            ADD,       START_NONE,     R_NONE};
        place(2, 1):    return '{PART_B2,  A_Y_C,              B_E_SHIFTED_C,      ADD,       START_NONE,     R_EY};
        place(2, 2):    return '{PART_B1,  A_EC_Q,             B_SIN_PREVIOUS_A,   SUBTRACT,  START_NONE,     R_E_A};

        place(3, 0):    return '{PART_A,   A_E_D,              B_STEP_COUNT,       SUBTRACT,  START_NONE,     R_PSI_D};
        place(3, 2):    return '{PART_B1,  A_D,                B_PROJECT_A,        ADD,       START_ZERO,     R_X_A};

        place(4, 0):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_A,     ADD,       START_S_BIAS,   R_NONE};
        place(4, 2):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_B,     ADD,       START_S_BIAS,   R_NONE};

        place(5, 0):    return '{PART_B1,  A_H,                B_R_LEG_A,          ADD,       START_NONE,     R_S_A};
        place(5, 2):    return '{PART_B1,  A_H,                B_R_LEG_B,          ADD,       START_NONE,     R_S_B};

        place(6, 0):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_C,     ADD,       START_S_BIAS,   R_NONE};
        place(6, 1):    return '{PART_A,   A_VS_A,             B_SIN_A,            SUBTRACT,  START_PSI_Q,    R_NONE};
        place(6, 2):    return '{PART_A,   A_I_Q_SHIFTED,      B_R_S,              ADD,       START_ZERO,     R_NONE};

        place(7, 0):    return '{PART_B1,  A_H,                B_R_LEG_C,          ADD,       START_NONE,     R_S_C};
        place(7, 1):    return '{PART_A,   A_VS_B,             B_SIN_B,            SUBTRACT,  START_NONE,     R_NONE};
        place(7, 2):    return '{PART_A,   A_W,                B_PSI_D_PREVIOUS,   ADD,       START_NONE,     R_E_Q};

        place(8, 0):    return '{PART_A,   A_I_D_SHIFTED,      B_R_S,              ADD,       START_ZERO,     R_NONE};
        place(8, 1):    return '{PART_A,   A_VS_C,             B_SIN_C,            SUBTRACT,  START_NONE,     R_NONE};
        place(8, 2):    return '{PART_B1,  A_R_A,              B_S_SHIFTED_A,      SUBTRACT,  START_Q_BIAS,   R_Q_A};

        place(9, 0):    return '{PART_A,   A_W,                B_PSI_Q,            SUBTRACT,  START_NONE,     R_E_D};
        place(9, 1):    return '{PART_A,   A_E_Q,              B_STEP_COUNT,       SUBTRACT,  START_NONE,     R_PSI_Q};
        place(9, 2):    return '{PART_B1,  A_R_B,              B_S_SHIFTED_B,      SUBTRACT,  START_Q_BIAS,   R_Q_B};

        place(10, 0):   return '{PART_B1,  A_I_Q,              B_PSI_D_PREVIOUS,   ADD,       START_ZERO,     R_NONE};
        place(10, 1):   return '{PART_B2,  A_Y_A,              B_RS,               ADD,       START_ZERO,     R_NU_A};
        place(10, 2):   return '{PART_B1,  A_R_C,              B_S_SHIFTED_C,      SUBTRACT,  START_Q_BIAS,   R_Q_C};

        place(11, 0):   return '{PART_B1,  A_I_D,              B_PSI_Q,            SUBTRACT,  START_NONE,     R_P};
        place(11, 1):   return '{PART_B2,  A_Y_B,              B_RS,               ADD,       START_ZERO,     R_NU_B};
        place(11, 2):   return '{PART_B1,  A_R_A,              B_Q_A,              ADD,       START_ZERO,     R_R_A};

        place(12, 0):   return '{PART_B1,  A_EC_D,             B_COS_PREVIOUS_B,   ADD,       START_ZERO,     R_NONE};
        place(12, 1):   return '{PART_B2,  A_Y_C,              B_RS,               ADD,       START_ZERO,     R_NU_C};
        place(12, 2):   return '{PART_B1,  A_R_B,              B_Q_B,              ADD,       START_ZERO,     R_R_B};

        place(13, 0):   return '{PART_B1,  A_EC_Q,             B_SIN_PREVIOUS_B,   SUBTRACT,  START_NONE,     R_E_B};
        place(13, 2):   return '{PART_B1,  A_R_C,              B_Q_C,              ADD,       START_ZERO,     R_R_C};

        place(14, 0):   return '{PART_B1,  A_P,                B_K_TQ,             ADD,       START_ZERO,     R_TQ};
        place(14, 2):   return '{PART_B1,  A_R_A,              B_H,                ADD,       START_ZERO,     R_Y_A};

        place(15, 0):   return '{PART_B1,  A_R_A,              B_H,                ADD,       START_ZERO,     R_NONE};
        place(15, 2):   return '{PART_B1,  A_R_B,              B_H,                ADD,       START_ZERO,     R_Y_B};

        place(16, 0):   return '{PART_B1,  A_R_B,              B_H,                ADD,       START_NONE,     R_NONE};
        place(16, 1):   return '{PART_B2,  A_EY,               B_RS,               ADD,       START_ZERO,     R_EN};
        place(16, 2):   return '{PART_B1,  A_R_C,              B_H,                ADD,       START_ZERO,     R_Y_C};

        place(17, 0):   return '{PART_B1,  A_R_C,              B_H,                ADD,       START_NONE,     R_SY};
        place(17, 1):   return '{PART_A,   A_FLUX_CHANGE,      B_LEFT_OUT,         ADD,       START_CARRY,    R_D};
        place(17, 2):   return '{PART_A,   A_E_D,              B_CONST_4096,       ADD,       START_ZERO,     R_NONE};

        place(18, 0):   return '{PART_A,   A_G_STAR,           B_SIGMA_PLUS_ONE,   ADD,       START_ZERO,     R_H};
        place(18, 1):   return '{PART_B1,  A_D,                B_PROJECT_B,        ADD,       START_ZERO,     R_X_B};
        place(18, 2):   return '{PART_A,   A_W,                B_FLUX_Q,           ADD,       START_NONE,     R_EC_D};

        place(19, 0):   return '{PART_A,   A_ROW_I_D_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(19, 1):   return '{PART_A,   A_ROW_I_Q_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(19, 2):   return '{PART_A,   A_ROW_G_D_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};

        place(20, 0):   return '{PART_A,   A_ROW_I_D_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_I_D};
        place(20, 1):   return '{PART_A,   A_ROW_I_Q_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_I_Q};
        place(20, 2):   return '{PART_A,   A_ROW_G_D_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_G_D};

        place(21, 0):   return '{PART_A,   A_ROW_G_Q_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(21, 1):   return '{PART_A,   A_E_Q,              B_CONST_4096,       ADD,       START_ZERO,     R_NONE};
        place(21, 2):   return '{PART_B1,  A_EC_D_PREVIOUS,    B_COS_PREVIOUS_C,   ADD,       START_ZERO,     R_NONE};

        place(22, 0):   return '{PART_A,   A_ROW_G_Q_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_G_Q};
        place(22, 1):   return '{PART_A,   A_W,                B_FLUX_D,           SUBTRACT,  START_NONE,     R_EC_Q};
        place(22, 2):   return '{PART_B1,  A_EC_Q,             B_SIN_PREVIOUS_C,   SUBTRACT,  START_NONE,     R_E_C};

        default:        return IDLE;
      endcase
    end else begin
      // 2 lanes, 36-cycle step
      case (place(slot, lane))
        place(0, 0):    return '{PART_A,   A_OMEGA,            B_K_W,              ADD,       START_ZERO,     R_W};
        place(0, 1):    return '{PART_B1,  A_G_STAR,           B_SIGMA_PLUS_ONE,   ADD,       START_ZERO,     R_H};

        place(1, 0):    return '{PART_B1,  A_D,                B_PROJECT_A,        ADD,       START_ZERO,     R_X_A};
        place(1, 1):    return '{PART_B1,  A_D,                B_PROJECT_B,        ADD,       START_ZERO,     R_X_B};

        place(2, 0):    return '{PART_A,   A_I_D_SHIFTED,      B_R_S,              ADD,       START_ZERO,     R_NONE};
        place(2, 1):    return '{PART_A,   A_I_Q_SHIFTED,      B_R_S,              ADD,       START_ZERO,     R_NONE};

        place(3, 0):    return '{PART_A,   A_W,                B_PSI_Q,            SUBTRACT,  START_NONE,     R_E_D};
        place(3, 1):    return '{PART_A,   A_W,                B_PSI_D,            ADD,       START_NONE,     R_E_Q};

        place(4, 0):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_A,     ADD,       START_S_BIAS,   R_NONE};
        place(4, 1):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_B,     ADD,       START_S_BIAS,   R_NONE};

        place(5, 0):    return '{PART_B1,  A_H,                B_R_LEG_A,          ADD,       START_NONE,     R_S_A};
        place(5, 1):    return '{PART_B1,  A_H,                B_R_LEG_B,          ADD,       START_NONE,     R_S_B};

        place(6, 1):    return '{PART_B1,  A_SIGMA_DOUBLE,     B_COS_DOUBLE_C,     ADD,       START_S_BIAS,   R_NONE};

        place(7, 0):    return '{PART_B1,  A_I_Q,              B_PSI_D,            ADD,       START_ZERO,     R_NONE};
        place(7, 1):    return '{PART_B1,  A_H,                B_R_LEG_C,          ADD,       START_NONE,     R_S_C};

        place(8, 0):    return '{PART_B1,  A_I_D,              B_PSI_Q,            SUBTRACT,  START_NONE,     R_P};
        place(8, 1):    return '{PART_B1,  A_R_B,              B_S_SHIFTED_B,      SUBTRACT,  START_Q_BIAS,   R_Q_B};

        place(9, 0):    return '{PART_B1,  A_R_A,              B_S_SHIFTED_A,      SUBTRACT,  START_Q_BIAS,   R_Q_A};
        place(9, 1):    return '{PART_B2,  A_Y_A,              B_RS,               ADD,       START_ZERO,     R_NU_A};

        place(10, 0):   return '{PART_B1,  A_R_C,              B_S_SHIFTED_C,      SUBTRACT,  START_Q_BIAS,   R_Q_C};
        place(10, 1):   return '{PART_B2,  A_Y_B,              B_RS,               ADD,       START_ZERO,     R_NU_B};

        place(11, 0):   return '{PART_B1,  A_R_B,              B_Q_B,              ADD,       START_ZERO,     R_R_B};
        place(11, 1):   return '{PART_B1,  A_P,                B_K_TQ,             ADD,       START_ZERO,     R_TQ};

        place(12, 0):   return '{PART_B1,  A_R_A,              B_Q_A,              ADD,       START_ZERO,     R_R_A};
        place(12, 1):   return '{PART_A,   A_VS_A,             B_COS_A,            ADD,       START_PSI_D,    R_NONE};

        place(13, 0):   return '{PART_B1,  A_R_C,              B_Q_C,              ADD,       START_ZERO,     R_R_C};
        place(13, 1):   return '{PART_A,   A_VS_B,             B_COS_B,            ADD,       START_NONE,     R_NONE};

        place(14, 0):   return '{PART_B1,  A_EC_D,             B_COS_PREVIOUS_A,   ADD,       START_ZERO,     R_NONE};
        place(14, 1):   return '{PART_A,   A_VS_C,             B_COS_C,            ADD,       START_NONE,     R_NONE};

        place(15, 0):   return '{PART_B1,  A_EC_Q,             B_SIN_PREVIOUS_A,   SUBTRACT,  START_NONE,     R_E_A};
        place(15, 1):   return '{PART_A,   A_E_D_PREVIOUS,     B_STEP_COUNT,       SUBTRACT,  START_NONE,     R_PSI_D};

        place(16, 1):   return '{PART_A,   A_VS_A,             B_SIN_A,            SUBTRACT,  START_PSI_Q,    R_NONE};

        place(17, 1):   return '{PART_A,   A_VS_B,             B_SIN_B,            SUBTRACT,  START_NONE,     R_NONE};

        place(18, 0):   return '{PART_B1,  A_R_A,              B_H,                ADD,       START_ZERO,     R_Y_A};
        place(18, 1):   return '{PART_A,   A_VS_C,             B_SIN_C,            SUBTRACT,  START_NONE,     R_NONE};

        place(19, 0):   return '{PART_B1,  A_R_B,              B_H,                ADD,       START_ZERO,     R_Y_B};
        place(19, 1):   return '{PART_A,   A_E_Q_PREVIOUS,     B_STEP_COUNT,       SUBTRACT,  START_NONE,     R_PSI_Q};

        place(20, 0):   return '{PART_B1,  A_R_C,              B_H,                ADD,       START_ZERO,     R_Y_C};
        place(20, 1):   return '{PART_B2,  A_Y_C,              B_RS,               ADD,       START_ZERO,     R_NU_C};

        place(21, 0):   return '{PART_B1,  A_R_A,              B_H,                ADD,       START_ZERO,     R_NONE};

        place(22, 0):   return '{PART_B1,  A_R_B,              B_H,                ADD,       START_NONE,     R_NONE};
        place(22, 1):   return '{PART_B2,  A_Y_A_PREVIOUS,     B_E_SHIFTED_A_PREVIOUS, ADD,   START_ZERO,     R_NONE};

        place(23, 0):   return '{PART_B1,  A_R_C,              B_H,                ADD,       START_NONE,     R_SY};
        place(23, 1):   return '{PART_B2,  A_Y_B_PREVIOUS,     B_E_SHIFTED_B,      ADD,       START_NONE,     R_NONE};

        place(24, 1):   return '{PART_B2,  A_Y_C_PREVIOUS,     B_E_SHIFTED_C,      ADD,       START_NONE,     R_EY};

        place(25, 1):   return '{PART_A,   A_E_D,              B_CONST_4096,       ADD,       START_ZERO,     R_NONE};

        place(26, 1):   return '{PART_A,   A_W,                B_FLUX_Q,           ADD,       START_NONE,     R_EC_D};

        place(27, 0):   return '{PART_B2,  A_EY,               B_RS,               ADD,       START_ZERO,     R_EN};
        place(27, 1):   return '{PART_A,   A_E_Q,              B_CONST_4096,       ADD,       START_ZERO,     R_NONE};

        place(28, 0):   return '{PART_A,   A_FLUX_CHANGE,      B_LEFT_OUT,         ADD,       START_CARRY,    R_D};
        place(28, 1):   return '{PART_A,   A_W,                B_FLUX_D,           SUBTRACT,  START_NONE,     R_EC_Q};

        place(29, 0):   return '{PART_A,   A_ROW_I_D_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(29, 1):   return '{PART_A,   A_ROW_G_D_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};

        place(30, 0):   return '{PART_A,   A_ROW_I_D_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_I_D};
        place(30, 1):   return '{PART_A,   A_ROW_G_D_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_G_D};

        place(31, 0):   return '{PART_A,   A_ROW_I_Q_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};
        place(31, 1):   return '{PART_A,   A_ROW_G_Q_0,        B_ROW_LOW,          ADD,       START_ZERO,     R_NONE};

        place(32, 0):   return '{PART_A,   A_ROW_I_Q_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_I_Q};
        place(32, 1):   return '{PART_A,   A_ROW_G_Q_1,        B_ROW_HIGH,         ADD,       START_NONE,     R_G_Q};

        place(33, 0):   return '{PART_B1,  A_EC_D_PREVIOUS,    B_COS_PREVIOUS_C,   ADD,       START_ZERO,     R_NONE};
        place(33, 1):   return '{PART_B1,  A_EC_D_PREVIOUS,    B_COS_PREVIOUS_B,   ADD,       START_ZERO,     R_NONE};

        place(34, 0):   return '{PART_B1,  A_EC_Q_PREVIOUS,    B_SIN_PREVIOUS_C,   SUBTRACT,  START_NONE,     R_E_C};
        place(34, 1):   return '{PART_B1,  A_EC_Q_PREVIOUS,    B_SIN_PREVIOUS_B,   SUBTRACT,  START_NONE,     R_E_B};

        default:        return IDLE;
      endcase
    end
  endfunction

  // result properties
  function automatic int shift_of(input result_t result);
    case (result)
      R_PSI_D, R_PSI_Q:                          return 24;
      R_W:                                       return 18;
      R_E_D, R_E_Q, R_EC_D, R_EC_Q, R_D:         return 12;
      R_I_D, R_I_Q, R_NU_A, R_NU_B, R_NU_C:      return 10;
      R_EN:                                      return 10;
      R_S_A, R_S_B, R_S_C, R_EY:                 return 11;
      R_Y_A, R_Y_B, R_Y_C, R_SY:                 return 17;
      R_TQ:                                      return 20;
      default:                                   return 16;
    endcase
  endfunction

  function automatic logic [SHIFT_COUNT-1:0] shift_code(input result_t result);
    logic [SHIFT_COUNT-1:0] code;
    code = '0;
    for (int index = 0; index < SHIFT_COUNT; index++) begin
      code[index] = (result != R_NONE) && (shift_of(result) == SHIFTS[index]);
    end
    return code;
  endfunction

  // lane and write cycle of each result, the cycle counted from the start of its step
  typedef int result_table_t [RESULT_COUNT];

  function automatic result_table_t result_lanes();
    result_table_t table_value;
    table_value = '{default: 0};
    for (int slot = 0; slot < ML; slot++) begin
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        table_value[microcode(lane, slot).result] = lane;
      end
    end
    return table_value;
  endfunction

  // The star's limit is taken once the map results of the last part A are in their registers, and the dividers
  // start in the cycle after it, because limit and divider start together are longer than a cycle.
  function automatic int divide_start_slot(input result_table_t table_value);
    int last;
    last = table_value[R_G_D];
    last = (table_value[R_G_Q] > last) ? table_value[R_G_Q] : last;
    last = (table_value[R_I_D] > last) ? table_value[R_I_D] : last;
    last = (table_value[R_I_Q] > last) ? table_value[R_I_Q] : last;
    return (last + 3 >= ML) ? last + 3 - ML : 1;
  endfunction

  function automatic result_table_t result_writes();
    result_table_t table_value;
    table_value = '{default: 0};
    for (int slot = 0; slot < ML; slot++) begin
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        table_value[microcode(lane, slot).result] = slot + 2;
      end
    end
    table_value[R_SIGMA] = divide_start_slot(table_value) + DIVIDE_CYCLES;
    table_value[R_FLUX_D] = table_value[R_SIGMA];
    table_value[R_FLUX_Q] = table_value[R_SIGMA];
    table_value[R_RS] = (table_value[R_SY] + 1) % ML + SUM_DIVIDE_CYCLES;
    return table_value;
  endfunction

  function automatic result_table_t result_parts();
    result_table_t table_value;
    table_value = '{default: 0};
    for (int slot = 0; slot < ML; slot++) begin
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        table_value[microcode(lane, slot).result] = int'(microcode(lane, slot).part);
      end
    end
    return table_value;
  endfunction

  localparam result_table_t RESULT_LANE = result_lanes();
  localparam result_table_t RESULT_PART = result_parts();
  localparam result_table_t WRITE_CYCLE = result_writes();
  localparam int DIVIDE_START = WRITE_CYCLE[R_SIGMA] - DIVIDE_CYCLES;
  localparam int STAR_CAPTURE = DIVIDE_START - 1;
  localparam int SUM_DIVIDE_START = WRITE_CYCLE[R_RS] - SUM_DIVIDE_CYCLES;

  // A value of the previous data step that is read in cycle X has been replaced already when its write
  // cycle lies before X, and is then read from its copy.
  function automatic bit copy_at(input result_t result, input int cycle);
    return WRITE_CYCLE[result] < cycle;
  endfunction

  localparam int LOOKUP_START = (WRITE_CYCLE[R_PSI_D] > WRITE_CYCLE[R_PSI_Q] ? WRITE_CYCLE[R_PSI_D]
                                 : WRITE_CYCLE[R_PSI_Q]) + 1;

  // values that keep a copy of their previous version
  localparam logic [RESULT_COUNT-1:0] KEEPS_PREVIOUS = (RESULT_COUNT'(1) << R_PSI_D) | (RESULT_COUNT'(1) << R_PSI_Q)
      | (RESULT_COUNT'(1) << R_E_D) | (RESULT_COUNT'(1) << R_E_Q)
      | (RESULT_COUNT'(1) << R_SIGMA) | (RESULT_COUNT'(1) << R_EC_D) | (RESULT_COUNT'(1) << R_EC_Q)
      | (RESULT_COUNT'(1) << R_R_A) | (RESULT_COUNT'(1) << R_R_B) | (RESULT_COUNT'(1) << R_R_C)
      | (RESULT_COUNT'(1) << R_Y_A) | (RESULT_COUNT'(1) << R_Y_B) | (RESULT_COUNT'(1) << R_Y_C)
      | (RESULT_COUNT'(1) << R_E_A) | (RESULT_COUNT'(1) << R_E_B) | (RESULT_COUNT'(1) << R_E_C)
      | (RESULT_COUNT'(1) << R_RS);

  // register read by each operand source
  function automatic result_t a_result(input source_a_t source);
    case (source)
      A_E_D, A_E_D_PREVIOUS:     return R_E_D;
      A_E_Q, A_E_Q_PREVIOUS:     return R_E_Q;
      A_I_D, A_I_D_SHIFTED:      return R_I_D;
      A_I_Q, A_I_Q_SHIFTED:      return R_I_Q;
      A_W:                       return R_W;
      A_SIGMA_DOUBLE:            return R_SIGMA;
      A_H:                       return R_H;
      A_EC_D, A_EC_D_PREVIOUS:   return R_EC_D;
      A_EC_Q, A_EC_Q_PREVIOUS:   return R_EC_Q;
      A_R_A:                     return R_R_A;
      A_R_B:                     return R_R_B;
      A_R_C:                     return R_R_C;
      A_Y_A, A_Y_A_PREVIOUS:     return R_Y_A;
      A_Y_B, A_Y_B_PREVIOUS:     return R_Y_B;
      A_Y_C, A_Y_C_PREVIOUS:     return R_Y_C;
      A_P:                       return R_P;
      A_EY:                      return R_EY;
      A_FLUX_CHANGE:             return R_PSI_D;
      A_D:                       return R_D;
      default:                   return R_NONE;
    endcase
  endfunction

  function automatic result_t b_result(input source_b_t source);
    case (source)
      B_S_SHIFTED_A: return R_S_A;
      B_S_SHIFTED_B: return R_S_B;
      B_S_SHIFTED_C: return R_S_C;
      B_Q_A:         return R_Q_A;
      B_Q_B:         return R_Q_B;
      B_Q_C:         return R_Q_C;
      B_SIGMA_PLUS_ONE: return R_SIGMA;
      B_H:           return R_H;
      B_FLUX_D:      return R_FLUX_D;
      B_FLUX_Q:      return R_FLUX_Q;
      B_PSI_D, B_PSI_D_PREVIOUS: return R_PSI_D;
      B_PSI_Q, B_PSI_Q_PREVIOUS: return R_PSI_Q;
      B_RS:          return R_RS;
      B_E_SHIFTED_A, B_E_SHIFTED_A_PREVIOUS: return R_E_A;
      B_E_SHIFTED_B: return R_E_B;
      B_E_SHIFTED_C: return R_E_C;
      default:       return R_NONE;
    endcase
  endfunction

  function automatic result_t start_result(input start_t source);
    case (source)
      START_PSI_D: return R_PSI_D;
      START_PSI_Q: return R_PSI_Q;
      default:     return R_NONE;
    endcase
  endfunction

  // A result reaches its register one cycle after its write cycle. A read in that cycle takes the
  // result from the lane instead, so the schedule keeps its two-cycle write.
  function automatic bit read_late(input result_t result, input int cycle);
    return (result != R_NONE) && ((((cycle - 1 - WRITE_CYCLE[result]) % ML) + ML) % ML == 0);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [RESULT_COUNT-1:0] late_reads();
    logic [RESULT_COUNT-1:0] mask;
    micro_t                  entry;
    mask = '0;
    for (int slot = 0; slot < ML; slot++) begin
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        entry = microcode(lane, slot);
        if (entry.part != PART_NONE) begin
          mask[a_result(entry.a)] = mask[a_result(entry.a)] | read_late(a_result(entry.a), slot);
          mask[b_result(entry.b)] = mask[b_result(entry.b)] | read_late(b_result(entry.b), slot);
          mask[start_result(entry.start)] = mask[start_result(entry.start)]
                                            | read_late(start_result(entry.start), slot);
        end
      end
    end

    // reads of the seed logic, the outputs and the map lookup
    for (int leg = 0; leg < 3; leg++) begin
      mask[int'(R_Q_A) + leg] = mask[int'(R_Q_A) + leg] | read_late(result_t'(int'(R_Q_A) + leg),
                                                                    WRITE_CYCLE[int'(R_R_A) + leg]);
      mask[int'(R_S_A) + leg] = mask[int'(R_S_A) + leg] | read_late(result_t'(int'(R_S_A) + leg),
                                                                    WRITE_CYCLE[int'(R_R_A) + leg]);
    end
    mask[R_G_D] = mask[R_G_D] | read_late(R_G_D, STAR_CAPTURE);
    mask[R_G_Q] = mask[R_G_Q] | read_late(R_G_Q, STAR_CAPTURE);
    mask[R_I_D] = mask[R_I_D] | read_late(R_I_D, DIVIDE_START);
    mask[R_I_Q] = mask[R_I_Q] | read_late(R_I_Q, DIVIDE_START);
    mask[R_SY] = mask[R_SY] | read_late(R_SY, SUM_DIVIDE_START);
    for (int index = int'(R_R_A); index <= int'(R_X_B); index++) begin
      mask[index] = mask[index] | read_late(result_t'(index), ML - 1);
    end
    mask[R_TQ] = mask[R_TQ] | read_late(R_TQ, ML - 1);
    mask[R_PSI_D] = 1'b1;
    mask[R_PSI_Q] = 1'b1;
    mask[R_NONE] = 1'b0;
    return mask;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [RESULT_COUNT-1:0] LATE_READ = late_reads();

  // clamps
  function automatic logic [17:0] clamp_unsigned18(input logic [23:0] number);
    if (number[23]) begin
      return 18'd0;
    end else if (|number[22:18]) begin
      return 18'h3_FFFF;
    end
    return number[17:0];
  endfunction

  function automatic logic [17:0] limit18(input logic [23:0] number);
    if (number[23] && !(&number[22:17])) begin
      return 18'h2_0000;
    end else if (!number[23] && (|number[22:17])) begin
      return 18'h1_FFFF;
    end
    return number[17:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic [23:0] number);
    if (number[23] && !(&number[22:15])) begin
      return 16'h8000;
    end else if (!number[23] && (|number[22:15])) begin
      return 16'h7FFF;
    end
    return number[15:0];
  endfunction

  // Newton factor inside 0.5 to 1.5
  function automatic logic in_range(input logic [23:0] factor);
    return !factor[23] && (factor >= 24'd32768) && (factor <= 24'd98304);
  endfunction

  // leg seed from the leading one of S, bit 16 to 22
  function automatic logic [23:0] leg_seed(input logic [23:0] sum);
    logic [23:0] seed;
    seed = 24'h00_8000;
    for (int bit_index = 16; bit_index <= 22; bit_index++) begin
      if (sum[bit_index]) begin
        seed = 24'(1) << (37 - bit_index);
      end
    end
    return seed;
  endfunction

  // take registers
  logic [23:0] taken_vs_a;
  logic [23:0] taken_vs_b;
  logic [23:0] taken_vs_c;
  logic [17:0] count_scaled;
  logic [23:0] omega;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_vs_a <= '0;
      taken_vs_b <= '0;
      taken_vs_c <= '0;
      count_scaled <= '0;
    end else if (take) begin
      taken_vs_a <= vs_a;
      taken_vs_b <= vs_b;
      taken_vs_c <= vs_c;
      count_scaled <= 18'(vs_count) * 18'd24576;
    end
  end

  // The speed is sampled before every machine step, the first of a run included, while the
  // volt-seconds of the halt edge are kept for the first step of the next run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      omega <= '0;
    end else if (take || ms_run_start) begin
      omega <= in_plant_speed;
    end
  end

  // Part B1 first runs in the step after the first part A, and B2 one step later.
  logic b1_valid;
  logic b2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
    end else if (take) begin
      b1_valid <= 1'b1;
      b2_valid <= b1_valid;
    end
  end

  // result registers
  logic [RESULT_COUNT-1:0][23:0] value;

  // Only the values in KEEPS_PREVIOUS have a copy, and each schedule reads some of them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RESULT_COUNT-1:0][23:0] previous;
  logic [RESULT_COUNT-1:0][23:0] aged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RESULT_COUNT-1:0]       write_late;
  logic [RESULT_COUNT-1:0][23:0] stored;
  logic [RESULT_COUNT-1:0][23:0] fresh;
  logic [23:0]                   sum_clamped;

  // Views of the registers as of the write cycle, with the results still in the lanes merged in
  always_comb begin
    for (int index = 0; index < RESULT_COUNT; index++) begin
      if (LATE_READ[index] && write_late[index]) begin
        fresh[index] = stored[index];
        aged[index] = value[index];
      end else begin
        fresh[index] = value[index];
        aged[index] = previous[index];
      end
    end
  end

  assign sum_clamped = ($signed(fresh[R_SY]) < 24'sd1024) ? 24'd1024 : fresh[R_SY];

  // divider starts
  logic star_capture;
  logic divide_start;
  logic sum_divide_start;

  assign star_capture = running && (ms_slot == 6'(STAR_CAPTURE));
  assign divide_start = running && (ms_slot == 6'(DIVIDE_START));
  assign sum_divide_start = running && (ms_slot == 6'(SUM_DIVIDE_START));

  // star limit
  // The star keeps each axis within 2.75 times the other. The conductance it leaves out and its axis are held
  // for the flux change of the same step, two thirds of it in the units of that change.
  logic [15:0] map_g_d;
  logic [15:0] map_g_q;
  logic [17:0] limit_g_d;
  logic [17:0] limit_g_q;
  logic [18:0] excess_g_d;
  logic [18:0] excess_g_q;
  logic [15:0] star_g_d;
  logic [15:0] star_g_q;
  logic [15:0] star_g_d_held;
  logic [15:0] star_g_q_held;
  logic [16:0] left_out;
  logic [16:0] left_out_held;
  logic [16:0] left_out_scaled;
  logic        left_out_d;
  logic        left_out_d_held;
  logic        injection_d;

  // The excess over the limit decides the clip and is the conductance left out.
  assign map_g_d = fresh[R_G_D][15:0];
  assign map_g_q = fresh[R_G_Q][15:0];
  assign limit_g_d = 18'((20'(map_g_q) * 20'd11) >> 2);
  assign limit_g_q = 18'((20'(map_g_d) * 20'd11) >> 2);
  assign excess_g_d = 19'(map_g_d) - 19'(limit_g_d);
  assign excess_g_q = 19'(map_g_q) - 19'(limit_g_q);
  assign left_out_d = !excess_g_d[18] && (excess_g_d != '0);
  assign star_g_d = left_out_d ? limit_g_d[15:0] : map_g_d;
  assign star_g_q = (!excess_g_q[18] && (excess_g_q != '0)) ? limit_g_q[15:0] : map_g_q;
  assign left_out = left_out_d ? excess_g_d[16:0] : (!excess_g_q[18] ? excess_g_q[16:0] : 17'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      star_g_d_held <= '0;
      star_g_q_held <= '0;
      left_out_held <= '0;
      left_out_d_held <= 1'b0;
      left_out_scaled <= '0;
    end else begin
      if (star_capture) begin
        star_g_d_held <= star_g_d;
        star_g_q_held <= star_g_q;
        left_out_held <= left_out;
        left_out_d_held <= left_out_d;
      end
      left_out_scaled <= 17'((34'(left_out_held) * 34'd43691) >> 16);
    end
  end

  // flux change of the axis left out
  logic [24:0] flux_change_d;
  logic [24:0] flux_change_q;
  logic [24:0] flux_change;
  logic [23:0] flux_change_clamped;
  logic [23:0] injection_current;

  assign flux_change_d = 25'($signed(fresh[R_PSI_D])) - 25'($signed(aged[R_PSI_D]));
  assign flux_change_q = 25'($signed(fresh[R_PSI_Q])) - 25'($signed(aged[R_PSI_Q]));
  assign flux_change = left_out_d_held ? flux_change_d : flux_change_q;
  assign flux_change_clamped = (flux_change[24] != flux_change[23]) ? {flux_change[24], {23{!flux_change[24]}}}
                                                                      : flux_change[23:0];

  // D within +-2^21, so that the third injection fits
  assign injection_current = (fresh[R_D][23] && !(&fresh[R_D][22:21])) ? 24'hE0_0000
                           : (!fresh[R_D][23] && (|fresh[R_D][22:21])) ? 24'h1F_FFFF : fresh[R_D];

  // The axis of D follows D into its register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      injection_d <= 1'b0;
    end else if (write_late[R_D]) begin
      injection_d <= left_out_d_held;
    end
  end

  // 1 + sigma, limited to the multiplier's positive range
  logic [17:0] sigma_plus_one;
  logic [24:0] sigma_sum;

  assign sigma_sum = 25'($signed(fresh[R_SIGMA])) + 25'd65536;
  assign sigma_plus_one = sigma_sum[24] ? 18'd0 : (|sigma_sum[23:17]) ? 18'h1_FFFF : sigma_sum[17:0];

  // operand sources
  logic [A_SOURCES-1:0][23:0] a_value;
  logic [B_SOURCES-1:0][17:0] b_value;

  always_comb begin
    a_value = '0;
    a_value[A_VS_A] = taken_vs_a;
    a_value[A_VS_B] = taken_vs_b;
    a_value[A_VS_C] = taken_vs_c;
    a_value[A_OMEGA] = omega;
    a_value[A_E_D] = fresh[R_E_D];
    a_value[A_E_Q] = fresh[R_E_Q];
    a_value[A_E_D_PREVIOUS] = aged[R_E_D];
    a_value[A_E_Q_PREVIOUS] = aged[R_E_Q];
    a_value[A_I_D] = fresh[R_I_D];
    a_value[A_I_Q] = fresh[R_I_Q];
    a_value[A_I_D_SHIFTED] = 24'($signed(fresh[R_I_D]) >>> 6);
    a_value[A_I_Q_SHIFTED] = 24'($signed(fresh[R_I_Q]) >>> 6);
    a_value[A_W] = fresh[R_W];
    a_value[A_G_STAR] = {8'd0, star_g_d_held};
    a_value[A_ROW_I_D_0] = row_i_d_0;
    a_value[A_ROW_I_D_1] = row_i_d_1;
    a_value[A_ROW_I_Q_0] = row_i_q_0;
    a_value[A_ROW_I_Q_1] = row_i_q_1;
    a_value[A_ROW_G_D_0] = row_g_d_0;
    a_value[A_ROW_G_D_1] = row_g_d_1;
    a_value[A_ROW_G_Q_0] = row_g_q_0;
    a_value[A_ROW_G_Q_1] = row_g_q_1;
    a_value[A_SIGMA_DOUBLE] = {fresh[R_SIGMA][22:0], 1'b0};
    a_value[A_H] = fresh[R_H];
    a_value[A_EC_D] = fresh[R_EC_D];
    a_value[A_EC_Q] = fresh[R_EC_Q];
    a_value[A_EC_D_PREVIOUS] = aged[R_EC_D];
    a_value[A_EC_Q_PREVIOUS] = aged[R_EC_Q];
    a_value[A_R_A] = fresh[R_R_A];
    a_value[A_R_B] = fresh[R_R_B];
    a_value[A_R_C] = fresh[R_R_C];
    a_value[A_Y_A] = fresh[R_Y_A];
    a_value[A_Y_B] = fresh[R_Y_B];
    a_value[A_Y_C] = fresh[R_Y_C];
    a_value[A_Y_A_PREVIOUS] = aged[R_Y_A];
    a_value[A_Y_B_PREVIOUS] = aged[R_Y_B];
    a_value[A_Y_C_PREVIOUS] = aged[R_Y_C];
    a_value[A_P] = fresh[R_P];
    a_value[A_EY] = fresh[R_EY];
    a_value[A_FLUX_CHANGE] = flux_change_clamped;
    a_value[A_D] = injection_current;
  end

  always_comb begin
    b_value = '0;
    b_value[B_COS_A] = cos_a;
    b_value[B_COS_B] = cos_b;
    b_value[B_COS_C] = cos_c;
    b_value[B_SIN_A] = sin_a;
    b_value[B_SIN_B] = sin_b;
    b_value[B_SIN_C] = sin_c;
    b_value[B_COS_PREVIOUS_A] = cos_previous_a;
    b_value[B_COS_PREVIOUS_B] = cos_previous_b;
    b_value[B_COS_PREVIOUS_C] = cos_previous_c;
    b_value[B_SIN_PREVIOUS_A] = sin_previous_a;
    b_value[B_SIN_PREVIOUS_B] = sin_previous_b;
    b_value[B_SIN_PREVIOUS_C] = sin_previous_c;
    b_value[B_COS_DOUBLE_A] = cos_double_a;
    b_value[B_COS_DOUBLE_B] = cos_double_b;
    b_value[B_COS_DOUBLE_C] = cos_double_c;
    b_value[B_STEP_COUNT] = count_scaled;
    b_value[B_K_W] = {1'b0, const_k_w};
    b_value[B_R_S] = {1'b0, const_r_s};
    b_value[B_K_TQ] = {1'b0, const_k_tq};
    b_value[B_ROW_LOW] = {9'd0, row_weight_low};
    b_value[B_ROW_HIGH] = {9'd0, row_weight_high};
    b_value[B_R_LEG_A] = {2'b00, r_leg_a};
    b_value[B_R_LEG_B] = {2'b00, r_leg_b};
    b_value[B_R_LEG_C] = {2'b00, r_leg_c};
    b_value[B_SIGMA_PLUS_ONE] = sigma_plus_one;
    b_value[B_H] = limit18(fresh[R_H]);
    b_value[B_CONST_4096] = 18'd4096;
    b_value[B_FLUX_D] = fresh[R_FLUX_D][23:6];
    b_value[B_FLUX_Q] = fresh[R_FLUX_Q][23:6];
    b_value[B_S_SHIFTED_A] = fresh[R_S_A][23:6];
    b_value[B_S_SHIFTED_B] = fresh[R_S_B][23:6];
    b_value[B_S_SHIFTED_C] = fresh[R_S_C][23:6];

    // An out-of-range factor only feeds a product that the seed replaces, so no clamp is needed.
    b_value[B_Q_A] = fresh[R_Q_A][17:0];
    b_value[B_Q_B] = fresh[R_Q_B][17:0];
    b_value[B_Q_C] = fresh[R_Q_C][17:0];

    b_value[B_PSI_D] = fresh[R_PSI_D][23:6];
    b_value[B_PSI_Q] = fresh[R_PSI_Q][23:6];
    b_value[B_PSI_D_PREVIOUS] = aged[R_PSI_D][23:6];
    b_value[B_PSI_Q_PREVIOUS] = aged[R_PSI_Q][23:6];
    b_value[B_RS] = fresh[R_RS][17:0];
    b_value[B_E_SHIFTED_A] = fresh[R_E_A][23:6];
    b_value[B_E_SHIFTED_B] = fresh[R_E_B][23:6];
    b_value[B_E_SHIFTED_C] = fresh[R_E_C][23:6];
    b_value[B_E_SHIFTED_A_PREVIOUS] = aged[R_E_A][23:6];
    b_value[B_LEFT_OUT] = {1'b0, left_out_scaled};
    b_value[B_PROJECT_A] = injection_d ? cos_previous_a : 18'(-$signed(sin_previous_a));
    b_value[B_PROJECT_B] = injection_d ? cos_previous_b : 18'(-$signed(sin_previous_b));
  end

  // flux fractions
  // A flux start in the cycle after the flux write takes the new fraction from the lane, as it takes the flux.
  function automatic bit start_late(input start_t source);
    bit late;
    late = 1'b0;
    for (int slot = 0; slot < ML; slot++) begin
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        if (microcode(lane, slot).start == source) begin
          late = late | read_late(start_result(source), slot);
        end
      end
    end
    return late;
  endfunction

  localparam bit FRACTION_D_LATE = start_late(START_PSI_D);
  localparam bit FRACTION_Q_LATE = start_late(START_PSI_Q);

  logic [MAC_LANES-1:0][23:0] lane_result_low;
  logic [11:0]                drawn_remainder;
  logic [23:0]                fraction_d;
  logic [23:0]                fraction_q;
  logic [23:0]                fraction_d_fresh;
  logic [23:0]                fraction_q_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_d <= '0;
      fraction_q <= '0;
    end else begin
      if (write_late[R_PSI_D]) begin
        fraction_d <= lane_result_low[RESULT_LANE[R_PSI_D]];
      end
      if (write_late[R_PSI_Q]) begin
        fraction_q <= lane_result_low[RESULT_LANE[R_PSI_Q]];
      end
    end
  end

  assign fraction_d_fresh = (FRACTION_D_LATE && write_late[R_PSI_D]) ? lane_result_low[RESULT_LANE[R_PSI_D]]
                                                                      : fraction_d;
  assign fraction_q_fresh = (FRACTION_Q_LATE && write_late[R_PSI_Q]) ? lane_result_low[RESULT_LANE[R_PSI_Q]]
                                                                      : fraction_q;

  // start values of the whole accumulator
  logic [6:0][47:0] start_source;

  always_comb begin
    start_source = '0;
    start_source[START_PSI_D] = {fresh[R_PSI_D], fraction_d_fresh};
    start_source[START_PSI_Q] = {fresh[R_PSI_Q], fraction_q_fresh};
    start_source[START_S_BIAS] = 48'd1 << 32;
    start_source[START_Q_BIAS] = 48'd1 << 33;
    start_source[START_CARRY] = {36'd0, drawn_remainder};
  end

  // fetch
  logic [3:0]                 part_enabled;
  logic [MAC_LANES-1:0]       issue;
  logic [MAC_LANES-1:0]       negate;
  logic [MAC_LANES-1:0]       start;
  logic [MAC_LANES-1:0][23:0] operand_a;
  logic [MAC_LANES-1:0][17:0] operand_b;
  logic [MAC_LANES-1:0][47:0] start_value;

  assign part_enabled = {b2_valid, b1_valid, 1'b1, 1'b0};

  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    micro_t entry;
    logic   hit;
    issue = '0;
    negate = '0;
    start = '0;
    operand_a = '0;
    operand_b = '0;
    start_value = '0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      for (int slot = 0; slot < ML; slot++) begin
        entry = microcode(lane, slot);
        hit = (ms_slot == 6'(slot));
        if (entry.part != PART_NONE) begin
          issue[lane] = issue[lane] | (hit & running & part_enabled[entry.part]);
          negate[lane] = negate[lane] | (hit & entry.negate);
          start[lane] = start[lane] | (hit & (entry.start != START_NONE));
          operand_a[lane] = operand_a[lane] | ({24{hit}} & a_value[entry.a]);
          operand_b[lane] = operand_b[lane] | ({18{hit}} & b_value[entry.b]);
          start_value[lane] = start_value[lane] | ({48{hit}} & start_source[entry.start]);
        end
      end
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // lanes
  logic [5:0]                          slot_multiply;
  logic [5:0]                          slot_result;
  logic [MAC_LANES-1:0][SHIFT_COUNT-1:0] shift_select;
  logic [MAC_LANES-1:0]                result_valid;
  logic [MAC_LANES-1:0][23:0]          lane_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_multiply <= '0;
      slot_result <= '0;
    end else begin
      slot_multiply <= ms_slot;
      slot_result <= slot_multiply;
    end
  end

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : lanes
    mac_lane #(
      .SHIFT_COUNT(SHIFT_COUNT),
      .SHIFTS(SHIFTS)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .issue(issue[lane]),
      .operand_a(operand_a[lane]),
      .operand_b(operand_b[lane]),
      .negate(negate[lane]),
      .start(start[lane]),
      .start_value(start_value[lane]),
      .shift_select(shift_select[lane]),
      .result_valid(result_valid[lane]),
      .result(lane_result[lane]),
      .result_low(lane_result_low[lane])
    );
  end

  // saliency and inductance flux dividers
  // They start once the last part A's map results are in their registers, from the values at the start of the
  // step, and write their quotients DIVIDE_CYCLES later like a lane result.
  logic        divide_done;
  logic [23:0] sigma_quotient;
  logic [23:0] flux_d_quotient;
  logic [23:0] flux_q_quotient;
  logic [15:0] divide_g_d;
  logic [15:0] divide_g_q;
  logic [23:0] current_d_size;
  logic [23:0] current_q_size;

  assign divide_g_d = star_g_d_held;
  assign divide_g_q = star_g_q_held;
  assign current_d_size = fresh[R_I_D][23] ? 24'(-$signed(fresh[R_I_D])) : fresh[R_I_D];
  assign current_q_size = fresh[R_I_Q][23] ? 24'(-$signed(fresh[R_I_Q])) : fresh[R_I_Q];

  divider #(
    .NUMERATOR_WIDTH(32),
    .DENOMINATOR_WIDTH(17),
    .QUOTIENT_WIDTH(17),
    .STEPS(2 * DIVIDE_CYCLES)
  ) u_sigma_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divide_start),
    .negative   (divide_g_q < divide_g_d),
    .numerator  ({(divide_g_q < divide_g_d) ? divide_g_d - divide_g_q : divide_g_q - divide_g_d, 16'd0}),
    .denominator(17'(divide_g_d) + 17'(divide_g_q)),
    .done       (divide_done),
    .quotient   (sigma_quotient)
  );

  divider #(
    .NUMERATOR_WIDTH(37),
    .DENOMINATOR_WIDTH(16),
    .QUOTIENT_WIDTH(23),
    .STEPS(2 * DIVIDE_CYCLES)
  ) u_flux_d_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divide_start),
    .negative   (fresh[R_I_D][23]),
    .numerator  (37'({current_d_size, 1'b0} + current_d_size) << 11),
    .denominator(divide_g_q),
    .done       (),
    .quotient   (flux_d_quotient)
  );

  divider #(
    .NUMERATOR_WIDTH(37),
    .DENOMINATOR_WIDTH(16),
    .QUOTIENT_WIDTH(23),
    .STEPS(2 * DIVIDE_CYCLES)
  ) u_flux_q_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divide_start),
    .negative   (fresh[R_I_Q][23]),
    .numerator  (37'({current_q_size, 1'b0} + current_q_size) << 11),
    .denominator(divide_g_d),
    .done       (),
    .quotient   (flux_q_quotient)
  );

  // reciprocal of the conductance sum
  logic        sum_divide_done;
  logic [23:0] sum_quotient;

  divider #(
    .NUMERATOR_WIDTH(28),
    .DENOMINATOR_WIDTH(24),
    .QUOTIENT_WIDTH(17),
    .STEPS(2 * SUM_DIVIDE_CYCLES)
  ) u_sum_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (sum_divide_start),
    .negative   (1'b0),
    .numerator  (28'd1 << 27),
    .denominator(sum_clamped),
    .done       (sum_divide_done),
    .quotient   (sum_quotient)
  );

  // remainder of D
  // The part of the product below the LSB of D starts the next step's product, so the injection loses no current
  // over the steps. A clamped D keeps none.
  logic [2:0] drawn_top;
  logic       drawn_clamped;

  assign drawn_top = lane_result[RESULT_LANE[R_D]][23:21];
  assign drawn_clamped = drawn_top[2] ? !(&drawn_top[1:0]) : (|drawn_top[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drawn_remainder <= '0;
    end else if (write_late[R_D]) begin
      drawn_remainder <= drawn_clamped ? 12'd0 : lane_result_low[RESULT_LANE[R_D]][11:0];
    end
  end

  // fractions of the injection
  // x_a and x_b keep their 16 bits below 2^-12 A, which go into the phase currents' fractions.
  logic [15:0] fraction_x_a;
  logic [15:0] fraction_x_b;
  logic [15:0] fraction_x_a_fresh;
  logic [15:0] fraction_x_b_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_x_a <= '0;
      fraction_x_b <= '0;
    end else begin
      if (write_late[R_X_A]) begin
        fraction_x_a <= lane_result_low[RESULT_LANE[R_X_A]][15:0];
      end
      if (write_late[R_X_B]) begin
        fraction_x_b <= lane_result_low[RESULT_LANE[R_X_B]][15:0];
      end
    end
  end

  assign fraction_x_a_fresh = (LATE_READ[R_X_A] && write_late[R_X_A]) ? lane_result_low[RESULT_LANE[R_X_A]][15:0]
                                                                        : fraction_x_a;
  assign fraction_x_b_fresh = (LATE_READ[R_X_B] && write_late[R_X_B]) ? lane_result_low[RESULT_LANE[R_X_B]][15:0]
                                                                        : fraction_x_b;

  // decode writebacks
  logic [RESULT_COUNT-1:0]       write;
  logic [RESULT_COUNT-1:0][23:0] written;

  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    micro_t entry;
    logic   hit;
    shift_select = '0;
    write = '0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      for (int slot = 0; slot < ML; slot++) begin
        entry = microcode(lane, slot);
        hit = (slot_result == 6'(slot));
        if (entry.result != R_NONE) begin
          shift_select[lane] = shift_select[lane] | ({SHIFT_COUNT{hit}} & shift_code(entry.result));
          write[entry.result] = write[entry.result] | (hit & result_valid[lane]);
        end
      end
    end
    write[R_SIGMA] = divide_done;
    write[R_FLUX_D] = divide_done;
    write[R_FLUX_Q] = divide_done;
    write[R_RS] = sum_divide_done;
  end
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    written = '0;
    for (int index = 1; index < RESULT_COUNT; index++) begin
      written[index] = lane_result[RESULT_LANE[index]];
    end
    written[R_SIGMA] = sigma_quotient;
    written[R_FLUX_D] = flux_d_quotient;
    written[R_FLUX_Q] = flux_q_quotient;
    written[R_RS] = sum_quotient;
  end

  // reciprocal seeds, decided in the write cycle
  logic [2:0] leg_reseed;
  logic [2:0] leg_valid;

  assign leg_reseed[0] = !leg_valid[0] || !in_range(fresh[R_Q_A]);
  assign leg_reseed[1] = !leg_valid[1] || !in_range(fresh[R_Q_B]);
  assign leg_reseed[2] = !leg_valid[2] || !in_range(fresh[R_Q_C]);

  // seed values
  logic [2:0][23:0] leg_seed_value;
  logic [2:0]       leg_seeded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_seed_value <= '0;
    end else begin
      for (int leg = 0; leg < 3; leg++) begin
        if (write[int'(R_R_A) + leg]) begin
          leg_seed_value[leg] <= leg_seed(fresh[int'(R_S_A) + leg]);
        end
      end
    end
  end

  // stored forms
  always_comb begin
    stored = written;
    stored[R_R_A] = leg_seeded[0] ? leg_seed_value[0] : written[R_R_A];
    stored[R_R_B] = leg_seeded[1] ? leg_seed_value[1] : written[R_R_B];
    stored[R_R_C] = leg_seeded[2] ? leg_seed_value[2] : written[R_R_C];
  end

  // register file, one cycle after the write cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_late <= '0;
    end else begin
      write_late <= write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      previous <= '0;
    end else begin
      for (int index = 1; index < RESULT_COUNT; index++) begin
        if (write_late[index]) begin
          value[index] <= stored[index];
          if (KEEPS_PREVIOUS[index]) begin
            previous[index] <= value[index];
          end
        end
      end
    end
  end

  // seed flags and settle count
  // Only the seeds of invalid reciprocals, after a core reset, load the count. A later seed answers a jump of its
  // sum and never withholds a set, so the sets keep coming whatever the inputs do.
  logic [2:0] leg_seeded_previous;
  logic [2:0] leg_first;
  logic [2:0] leg_first_previous;
  logic       step_seeded;
  logic       step_first;
  logic [3:0] settle;
  logic [3:0] settle_next;
  logic       commit_seen;
  logic       commit_old;

  always_comb begin
    step_seeded = 1'b0;
    step_first = 1'b0;
    for (int leg = 0; leg < 3; leg++) begin
      if (copy_at(result_t'(int'(R_R_A) + leg), ML - 2)) begin
        step_seeded = step_seeded | leg_seeded_previous[leg];
        step_first = step_first | leg_first_previous[leg];
      end else begin
        step_seeded = step_seeded | leg_seeded[leg];
        step_first = step_first | leg_first[leg];
      end
    end
    if (step_first) begin
      settle_next = 4'(SETTLE_STEPS);
    end else if (settle != 4'd0) begin
      settle_next = settle - 4'd1;
    end else begin
      settle_next = settle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_valid <= '0;
      leg_seeded <= '0;
      leg_seeded_previous <= '0;
      leg_first <= '0;
      leg_first_previous <= '0;
      settle <= '0;
      cset_commit <= 1'b0;
      commit_seen <= 1'b0;
      commit_old <= 1'b0;
      flag_reseed <= 1'b0;
    end else begin
      for (int leg = 0; leg < 3; leg++) begin
        if (write[int'(R_R_A) + leg]) begin
          leg_valid[leg] <= 1'b1;
          leg_seeded[leg] <= leg_reseed[leg];
          leg_seeded_previous[leg] <= leg_seeded[leg];
          leg_first[leg] <= !leg_valid[leg];
          leg_first_previous[leg] <= leg_first[leg];
        end
      end
      // Seeds count for the flag from the second step after the first commit, when that set is
      // already active in the loop.
      if (cset_commit) begin
        commit_seen <= 1'b1;
      end
      if (take) begin
        commit_old <= commit_seen;
      end

      // update the count at the end of part B2, and commit one cycle later
      cset_commit <= 1'b0;
      flag_reseed <= 1'b0;
      if (running && b2_valid && ms_slot == 6'(ML - 2)) begin
        settle <= settle_next;
        cset_commit <= (settle_next == 4'd0);
        flag_reseed <= step_seeded & commit_old;
      end
    end
  end

  assign settle_count = settle;

  // companion set
  // A B1 result of the committed step has been replaced already when its write cycle lies before the commit,
  // while a B2 result is always the current one.
  function automatic bit set_copy(input result_t result);
    return (RESULT_PART[result] == int'(PART_B1)) && copy_at(result, ML - 1);
  endfunction

  localparam bit Y_A_COPY = set_copy(R_Y_A);
  localparam bit Y_B_COPY = set_copy(R_Y_B);
  localparam bit Y_C_COPY = set_copy(R_Y_C);
  localparam bit E_A_COPY = set_copy(R_E_A);
  localparam bit E_B_COPY = set_copy(R_E_B);
  localparam bit E_C_COPY = set_copy(R_E_C);

  // The quotient of the next set replaces this one before the commit only when its divider starts and finishes
  // inside the step of its part B1, ahead of cycle ML - 1.
  localparam bit RS_COPY = (WRITE_CYCLE[R_SY] + 1 + SUM_DIVIDE_CYCLES) < ML - 1;

  assign cset_y_a = clamp_unsigned18(Y_A_COPY ? aged[R_Y_A] : fresh[R_Y_A]);
  assign cset_y_b = clamp_unsigned18(Y_B_COPY ? aged[R_Y_B] : fresh[R_Y_B]);
  assign cset_y_c = clamp_unsigned18(Y_C_COPY ? aged[R_Y_C] : fresh[R_Y_C]);
  assign cset_nu_a = clamp_unsigned18(fresh[R_NU_A]);
  assign cset_nu_b = clamp_unsigned18(fresh[R_NU_B]);
  assign cset_nu_c = clamp_unsigned18(fresh[R_NU_C]);
  assign cset_rs = clamp_unsigned18(RS_COPY ? aged[R_RS] : fresh[R_RS]);
  assign cset_e_a = E_A_COPY ? aged[R_E_A] : fresh[R_E_A];
  assign cset_e_b = E_B_COPY ? aged[R_E_B] : fresh[R_E_B];
  assign cset_e_c = E_C_COPY ? aged[R_E_C] : fresh[R_E_C];
  assign cset_en = fresh[R_EN];

  // injection of the next part B1
  assign cset_x_a = {fresh[R_X_A], fraction_x_a_fresh};
  assign cset_x_b = {fresh[R_X_B], fraction_x_b_fresh};
  assign cset_x_c = 40'(-($signed(cset_x_a) + $signed(cset_x_b)));

  // torque of the previous step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      torque_valid <= 1'b0;
      torque_value <= '0;
    end else begin
      torque_valid <= take & b1_valid;
      if (take && b1_valid) begin
        torque_value <= saturate16(fresh[R_TQ]);
      end
    end
  end

  // map lookup trigger and flux
  assign lookup_start = running && (ms_slot == 6'(LOOKUP_START));
  assign psi_d_now = fresh[R_PSI_D];
  assign psi_q_now = fresh[R_PSI_Q];

endmodule
