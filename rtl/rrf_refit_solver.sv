module rrf_refit_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [31:0]        det_floor,

  input  logic               load,
  input  logic [1:0]         load_candidate,
  input  logic signed [9:0]  load_ax,
  input  logic signed [9:0]  load_ay,
  input  logic [7:0]         load_kept,
  input  logic [10:0]        load_weight_sum,
  input  logic [18:0]        load_moment_x,
  input  logic [18:0]        load_moment_y,
  input  logic [26:0]        load_moment_xx,
  input  logic [26:0]        load_moment_yy,
  input  logic [26:0]        load_moment_xy,
  input  logic [35:0]        load_moment_xz,
  input  logic [35:0]        load_moment_yz,

  output logic               idle,
  output logic               finishing,

  output logic               result_valid,
  output logic               result_skip,
  output logic [1:0]         result_candidate,
  output logic signed [13:0] result_center_x,
  output logic signed [13:0] result_center_y,
  output logic [10:0]        result_radius,
  output logic [7:0]         result_hits
);

  // The sums arrive as moments about the pixel origin (z = x*x + y*y there).
  // The program turns them into the reference-point terms: the C terms are
  // shift invariant except for C_uz and C_vz, which take -2*ax*C_uu - 2*ay*C_uv
  // and -2*ax*C_uv - 2*ay*C_vv; S_u = S_x - ax*N, and the T term is built from
  // 8*S_z = 8*(S_xx + S_yy - ax*(S_x + S_u) - ay*(S_y + S_v)).

  typedef enum logic [2:0] {
    SOLVER_IDLE,
    SOLVER_PROGRAM,
    SOLVER_WAIT,
    SOLVER_SUM,
    SOLVER_ROOT,
    SOLVER_RESULT
  } solver_state_t;

  typedef enum logic [1:0] {
    DIVISION_DA,
    DIVISION_WAIT_Q,
    DIVISION_DB,
    DIVISION_T
  } division_state_t;

  typedef struct packed {
    logic [4:0] a_select;
    logic [4:0] b_select;
    logic [2:0] shift;
    logic       subtract;
    logic       first;
    logic       last;
    logic [3:0] destination;
  } operation_t;

  // a operands, 28-bit signed chunks of 27 bits
  localparam logic [4:0] A_MOMENT_X = 5'd0;
  localparam logic [4:0] A_MOMENT_Y = 5'd1;
  localparam logic [4:0] A_WEIGHT_SUM = 5'd2;
  localparam logic [4:0] A_MOMENT_XX = 5'd3;
  localparam logic [4:0] A_MOMENT_YY = 5'd4;
  localparam logic [4:0] A_MOMENT_XY = 5'd5;
  localparam logic [4:0] A_MOMENT_XZ_LOW = 5'd6;
  localparam logic [4:0] A_MOMENT_XZ_HIGH = 5'd7;
  localparam logic [4:0] A_MOMENT_YZ_LOW = 5'd8;
  localparam logic [4:0] A_MOMENT_YZ_HIGH = 5'd9;
  localparam logic [4:0] A_C_UU_LOW = 5'd10;
  localparam logic [4:0] A_C_UU_HIGH = 5'd11;
  localparam logic [4:0] A_C_VV_LOW = 5'd12;
  localparam logic [4:0] A_C_VV_HIGH = 5'd13;
  localparam logic [4:0] A_C_UV_LOW = 5'd14;
  localparam logic [4:0] A_C_UV_HIGH = 5'd15;
  localparam logic [4:0] A_C_UZ_LOW = 5'd16;
  localparam logic [4:0] A_C_UZ_HIGH = 5'd17;
  localparam logic [4:0] A_C_VZ_LOW = 5'd18;
  localparam logic [4:0] A_C_VZ_HIGH = 5'd19;
  localparam logic [4:0] A_S_U = 5'd20;
  localparam logic [4:0] A_S_V = 5'd21;
  localparam logic [4:0] A_DA = 5'd22;
  localparam logic [4:0] A_DB = 5'd23;

  // b operands, 13-bit signed chunks of 12 bits
  localparam logic [4:0] B_ONE = 5'd0;
  localparam logic [4:0] B_EIGHT = 5'd1;
  localparam logic [4:0] B_WEIGHT_SUM = 5'd2;
  localparam logic [4:0] B_AX = 5'd3;
  localparam logic [4:0] B_AY = 5'd4;
  localparam logic [4:0] B_AX_TWICE = 5'd5;
  localparam logic [4:0] B_AY_TWICE = 5'd6;
  localparam logic [4:0] B_AX_EIGHT = 5'd7;
  localparam logic [4:0] B_AY_EIGHT = 5'd8;
  localparam logic [4:0] B_MOMENT_X_LOW = 5'd9;
  localparam logic [4:0] B_MOMENT_X_HIGH = 5'd10;
  localparam logic [4:0] B_MOMENT_Y_LOW = 5'd11;
  localparam logic [4:0] B_MOMENT_Y_HIGH = 5'd12;
  localparam logic [4:0] B_C_UU_0 = 5'd13;
  localparam logic [4:0] B_C_UU_1 = 5'd14;
  localparam logic [4:0] B_C_UU_2 = 5'd15;
  localparam logic [4:0] B_C_VV_0 = 5'd16;
  localparam logic [4:0] B_C_VV_1 = 5'd17;
  localparam logic [4:0] B_C_VV_2 = 5'd18;
  localparam logic [4:0] B_C_UV_0 = 5'd19;
  localparam logic [4:0] B_C_UV_1 = 5'd20;
  localparam logic [4:0] B_C_UV_2 = 5'd21;
  localparam logic [4:0] B_DA = 5'd22;
  localparam logic [4:0] B_DB = 5'd23;

  // shift codes of rrf_multiply_accumulate
  localparam logic [2:0] S0 = 3'd0;
  localparam logic [2:0] S12 = 3'd1;
  localparam logic [2:0] S24 = 3'd2;
  localparam logic [2:0] S27 = 3'd3;
  localparam logic [2:0] S39 = 3'd4;
  localparam logic [2:0] S51 = 3'd5;

  // result destinations
  localparam logic [3:0] TO_NONE = 4'd0;
  localparam logic [3:0] TO_S_U = 4'd1;
  localparam logic [3:0] TO_S_V = 4'd2;
  localparam logic [3:0] TO_C_UU = 4'd3;
  localparam logic [3:0] TO_C_VV = 4'd4;
  localparam logic [3:0] TO_C_UV = 4'd5;
  localparam logic [3:0] TO_C_UZ = 4'd6;
  localparam logic [3:0] TO_C_VZ = 4'd7;
  localparam logic [3:0] TO_DET = 4'd8;
  localparam logic [3:0] TO_P = 4'd9;
  localparam logic [3:0] TO_Q = 4'd10;
  localparam logic [3:0] TO_T = 4'd11;

  localparam logic ADD = 1'b0;
  localparam logic SUB = 1'b1;

  localparam int PROGRAM_LENGTH = 79;
  localparam logic [6:0] WAIT_FOR_Q = 7'd69;
  localparam logic [6:0] WAIT_FOR_DB = 7'd76;

  // {a, b, shift, subtract, first, last, destination}
  localparam operation_t PROGRAM [PROGRAM_LENGTH] = '{
    // S_u and S_v
    '{A_MOMENT_X,       B_ONE,           S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_WEIGHT_SUM,     B_AX,            S0,  SUB, 1'b0, 1'b1, TO_S_U},
    '{A_MOMENT_Y,       B_ONE,           S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_WEIGHT_SUM,     B_AY,            S0,  SUB, 1'b0, 1'b1, TO_S_V},
    // C_uu, C_vv, C_uv
    '{A_MOMENT_XX,      B_WEIGHT_SUM,    S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_MOMENT_X,       B_MOMENT_X_LOW,  S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_X,       B_MOMENT_X_HIGH, S12, SUB, 1'b0, 1'b1, TO_C_UU},
    '{A_MOMENT_YY,      B_WEIGHT_SUM,    S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_MOMENT_Y,       B_MOMENT_Y_LOW,  S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_Y,       B_MOMENT_Y_HIGH, S12, SUB, 1'b0, 1'b1, TO_C_VV},
    '{A_MOMENT_XY,      B_WEIGHT_SUM,    S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_MOMENT_X,       B_MOMENT_Y_LOW,  S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_X,       B_MOMENT_Y_HIGH, S12, SUB, 1'b0, 1'b1, TO_C_UV},
    // C_uz
    '{A_MOMENT_XZ_LOW,  B_WEIGHT_SUM,    S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_MOMENT_XZ_HIGH, B_WEIGHT_SUM,    S27, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_XX,      B_MOMENT_X_LOW,  S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_XX,      B_MOMENT_X_HIGH, S12, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_YY,      B_MOMENT_X_LOW,  S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_YY,      B_MOMENT_X_HIGH, S12, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UU_LOW,       B_AX_TWICE,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UU_HIGH,      B_AX_TWICE,      S27, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_LOW,       B_AY_TWICE,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_HIGH,      B_AY_TWICE,      S27, SUB, 1'b0, 1'b1, TO_C_UZ},
    // C_vz
    '{A_MOMENT_YZ_LOW,  B_WEIGHT_SUM,    S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_MOMENT_YZ_HIGH, B_WEIGHT_SUM,    S27, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_XX,      B_MOMENT_Y_LOW,  S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_XX,      B_MOMENT_Y_HIGH, S12, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_YY,      B_MOMENT_Y_LOW,  S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_YY,      B_MOMENT_Y_HIGH, S12, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_LOW,       B_AX_TWICE,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_HIGH,      B_AX_TWICE,      S27, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_VV_LOW,       B_AY_TWICE,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_VV_HIGH,      B_AY_TWICE,      S27, SUB, 1'b0, 1'b1, TO_C_VZ},
    // det = C_uu*C_vv - C_uv*C_uv
    '{A_C_UU_LOW,       B_C_VV_0,        S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_C_UU_LOW,       B_C_VV_1,        S12, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UU_LOW,       B_C_VV_2,        S24, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UU_HIGH,      B_C_VV_0,        S27, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UU_HIGH,      B_C_VV_1,        S39, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UU_HIGH,      B_C_VV_2,        S51, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_LOW,       B_C_UV_0,        S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_LOW,       B_C_UV_1,        S12, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_LOW,       B_C_UV_2,        S24, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_HIGH,      B_C_UV_0,        S27, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_HIGH,      B_C_UV_1,        S39, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UV_HIGH,      B_C_UV_2,        S51, SUB, 1'b0, 1'b1, TO_DET},
    // P = C_uz*C_vv - C_vz*C_uv
    '{A_C_UZ_LOW,       B_C_VV_0,        S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_C_UZ_LOW,       B_C_VV_1,        S12, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_LOW,       B_C_VV_2,        S24, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_HIGH,      B_C_VV_0,        S27, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_HIGH,      B_C_VV_1,        S39, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_HIGH,      B_C_VV_2,        S51, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_LOW,       B_C_UV_0,        S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_LOW,       B_C_UV_1,        S12, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_LOW,       B_C_UV_2,        S24, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_HIGH,      B_C_UV_0,        S27, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_HIGH,      B_C_UV_1,        S39, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_HIGH,      B_C_UV_2,        S51, SUB, 1'b0, 1'b1, TO_P},
    // Q = C_vz*C_uu - C_uz*C_uv
    '{A_C_VZ_LOW,       B_C_UU_0,        S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_C_VZ_LOW,       B_C_UU_1,        S12, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_LOW,       B_C_UU_2,        S24, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_HIGH,      B_C_UU_0,        S27, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_HIGH,      B_C_UU_1,        S39, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_VZ_HIGH,      B_C_UU_2,        S51, ADD, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_LOW,       B_C_UV_0,        S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_LOW,       B_C_UV_1,        S12, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_LOW,       B_C_UV_2,        S24, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_HIGH,      B_C_UV_0,        S27, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_HIGH,      B_C_UV_1,        S39, SUB, 1'b0, 1'b0, TO_NONE},
    '{A_C_UZ_HIGH,      B_C_UV_2,        S51, SUB, 1'b0, 1'b1, TO_Q},
    // T/32, once the accumulator has handed Q to the divider
    '{A_MOMENT_XX,      B_EIGHT,         S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_MOMENT_YY,      B_EIGHT,         S0,  ADD, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_X,       B_AX_EIGHT,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_MOMENT_Y,       B_AY_EIGHT,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_S_U,            B_AX_EIGHT,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_S_V,            B_AY_EIGHT,      S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_S_U,            B_DA,            S0,  SUB, 1'b0, 1'b0, TO_NONE},
    '{A_S_V,            B_DB,            S0,  SUB, 1'b0, 1'b1, TO_T},
    // da*da + db*db stays in the accumulator
    '{A_DA,             B_DA,            S0,  ADD, 1'b1, 1'b0, TO_NONE},
    '{A_DB,             B_DB,            S0,  ADD, 1'b0, 1'b0, TO_NONE}
  };

  solver_state_t   state;
  division_state_t division;

  // job, clocked only on load
  logic [1:0]         candidate;
  logic signed [9:0]  ax;
  logic signed [9:0]  ay;
  logic [7:0]         kept;
  logic [10:0]        weight_sum;
  logic [18:0]        moment_x;
  logic [18:0]        moment_y;
  logic [26:0]        moment_xx;
  logic [26:0]        moment_yy;
  logic [26:0]        moment_xy;
  logic [35:0]        moment_xz;
  logic [35:0]        moment_yz;
  logic               load_clk;

  // program results
  logic signed [18:0] s_u;
  logic signed [18:0] s_v;
  logic [35:0]        c_uu;
  logic [35:0]        c_vv;
  logic signed [36:0] c_uv;
  logic signed [43:0] c_uz;
  logic signed [43:0] c_vz;
  logic signed [11:0] da;
  logic signed [11:0] db;

  logic [6:0]   pc;
  operation_t   operation;
  logic         issue;
  logic         q_ready;
  logic         q_taken;
  logic         db_known;
  logic         negative;

  logic signed [27:0] a_operand;
  logic signed [12:0] b_operand;

  logic [79:0] accumulator;
  logic [79:0] magnitude;
  logic        mac_valid;
  logic [3:0]  mac_destination;

  logic        divider_load;
  logic [71:0] divider_divisor;
  logic        divider_start;
  logic        divider_narrow;
  logic [71:0] divider_remainder;
  logic [23:0] divider_bits;
  logic [4:0]  divider_steps;
  logic        divider_done;
  logic        divider_overflow;
  logic [23:0] divider_quotient;
  logic signed [11:0] signed_quotient;

  logic [24:0] radicand;
  logic        root_start;
  logic        root_done;
  logic [10:0] root;

  logic below_floor;
  logic radius_skip;
  logic skip;

  assign idle = (state == SOLVER_IDLE) || (state == SOLVER_RESULT);
  assign finishing = (state == SOLVER_WAIT) || (state == SOLVER_SUM) || (state == SOLVER_ROOT)
                     || (state == SOLVER_RESULT) || ((state == SOLVER_PROGRAM) && (pc >= WAIT_FOR_DB));

  // job registers
  rrf_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    candidate <= load_candidate;
    ax <= load_ax;
    ay <= load_ay;
    kept <= load_kept;
    weight_sum <= load_weight_sum;
    moment_x <= load_moment_x;
    moment_y <= load_moment_y;
    moment_xx <= load_moment_xx;
    moment_yy <= load_moment_yy;
    moment_xy <= load_moment_xy;
    moment_xz <= load_moment_xz;
    moment_yz <= load_moment_yz;
  end

  // program issue
  assign operation = PROGRAM[pc];
  assign issue = (state == SOLVER_PROGRAM) && ((pc != WAIT_FOR_Q) || q_taken) && ((pc != WAIT_FOR_DB) || db_known);

  always_comb begin
    case (operation.a_select)
      A_MOMENT_X:       a_operand = 28'(moment_x);
      A_MOMENT_Y:       a_operand = 28'(moment_y);
      A_WEIGHT_SUM:     a_operand = 28'(weight_sum);
      A_MOMENT_XX:      a_operand = 28'(moment_xx);
      A_MOMENT_YY:      a_operand = 28'(moment_yy);
      A_MOMENT_XY:      a_operand = 28'(moment_xy);
      A_MOMENT_XZ_LOW:  a_operand = 28'(moment_xz[26:0]);
      A_MOMENT_XZ_HIGH: a_operand = 28'(moment_xz[35:27]);
      A_MOMENT_YZ_LOW:  a_operand = 28'(moment_yz[26:0]);
      A_MOMENT_YZ_HIGH: a_operand = 28'(moment_yz[35:27]);
      A_C_UU_LOW:       a_operand = 28'(c_uu[26:0]);
      A_C_UU_HIGH:      a_operand = 28'(c_uu[35:27]);
      A_C_VV_LOW:       a_operand = 28'(c_vv[26:0]);
      A_C_VV_HIGH:      a_operand = 28'(c_vv[35:27]);
      A_C_UV_LOW:       a_operand = 28'(c_uv[26:0]);
      A_C_UV_HIGH:      a_operand = 28'(signed'(c_uv[36:27]));
      A_C_UZ_LOW:       a_operand = 28'(c_uz[26:0]);
      A_C_UZ_HIGH:      a_operand = 28'(signed'(c_uz[43:27]));
      A_C_VZ_LOW:       a_operand = 28'(c_vz[26:0]);
      A_C_VZ_HIGH:      a_operand = 28'(signed'(c_vz[43:27]));
      A_S_U:            a_operand = 28'(s_u);
      A_S_V:            a_operand = 28'(s_v);
      A_DA:             a_operand = 28'(da);
      default:          a_operand = 28'(db);
    endcase
  end

  always_comb begin
    case (operation.b_select)
      B_ONE:           b_operand = 13'sd1;
      B_EIGHT:         b_operand = 13'sd8;
      B_WEIGHT_SUM:    b_operand = 13'(weight_sum);
      B_AX:            b_operand = 13'(ax);
      B_AY:            b_operand = 13'(ay);
      B_AX_TWICE:      b_operand = 13'(signed'({ax, 1'b0}));
      B_AY_TWICE:      b_operand = 13'(signed'({ay, 1'b0}));
      B_AX_EIGHT:      b_operand = {ax, 3'b000};
      B_AY_EIGHT:      b_operand = {ay, 3'b000};
      B_MOMENT_X_LOW:  b_operand = 13'(moment_x[11:0]);
      B_MOMENT_X_HIGH: b_operand = 13'(moment_x[18:12]);
      B_MOMENT_Y_LOW:  b_operand = 13'(moment_y[11:0]);
      B_MOMENT_Y_HIGH: b_operand = 13'(moment_y[18:12]);
      B_C_UU_0:        b_operand = 13'(c_uu[11:0]);
      B_C_UU_1:        b_operand = 13'(c_uu[23:12]);
      B_C_UU_2:        b_operand = 13'(c_uu[35:24]);
      B_C_VV_0:        b_operand = 13'(c_vv[11:0]);
      B_C_VV_1:        b_operand = 13'(c_vv[23:12]);
      B_C_VV_2:        b_operand = 13'(c_vv[35:24]);
      B_C_UV_0:        b_operand = 13'(c_uv[11:0]);
      B_C_UV_1:        b_operand = 13'(c_uv[23:12]);
      B_C_UV_2:        b_operand = c_uv[36:24];
      B_DA:            b_operand = 13'(da);
      default:         b_operand = 13'(db);
    endcase
  end

  rrf_multiply_accumulate u_multiply_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .flush(skip),
    .issue(issue),
    .a_operand(a_operand),
    .b_operand(b_operand),
    .shift(operation.shift),
    .subtract(operation.subtract),
    .first(operation.first),
    .last(operation.last),
    .destination(operation.destination),
    .accumulator(accumulator),
    .result_valid(mac_valid),
    .result_destination(mac_destination)
  );

  // divisions: da and db by det, then T by N
  assign magnitude = accumulator[79] ? 80'(-accumulator) : accumulator;
  assign below_floor = (accumulator[71:32] < 40'(det_floor));

  always_comb begin
    divider_load = 1'b0;
    divider_divisor = accumulator[71:0];
    divider_start = 1'b0;
    divider_narrow = 1'b0;
    divider_remainder = 72'(magnitude[78:9]);
    divider_bits = {magnitude[8:0], 15'd0};
    divider_steps = 5'd12;
    if (mac_valid && (mac_destination == TO_DET)) begin
      divider_load = 1'b1;
    end
    if (mac_valid && (mac_destination == TO_P)) begin
      divider_start = 1'b1;
    end
    if (q_ready && ((division == DIVISION_WAIT_Q) || ((division == DIVISION_DA) && divider_done))) begin
      divider_start = 1'b1;
    end
    if (mac_valid && (mac_destination == TO_T)) begin
      divider_load = 1'b1;
      divider_divisor = 72'(weight_sum);
      divider_start = 1'b1;
      divider_narrow = 1'b1;
      divider_remainder = 72'(magnitude[30:19]);
      divider_bits = {magnitude[18:0], 5'd0};
      divider_steps = 5'd12;
    end
  end

  rrf_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .abort(skip),
    .divisor_load(divider_load),
    .divisor_in(divider_divisor),
    .start(divider_start),
    .narrow_in(divider_narrow),
    .remainder_in(divider_remainder),
    .bits_in(divider_bits),
    .steps_in(divider_steps),
    .done(divider_done),
    .overflow(divider_overflow),
    .quotient(divider_quotient)
  );

  assign signed_quotient = negative ? -$signed({1'b0, divider_quotient[10:0]}) : $signed({1'b0, divider_quotient[10:0]});

  // s = trunc(T/N) + da*da + db*db, then its root
  assign radicand = accumulator[24:0] + (25'(divider_quotient[22:0]) ^ {25{negative}}) + 25'(negative);
  assign radius_skip = radicand[24] || (radicand[23:22] != 2'b00);
  assign root_start = (state == SOLVER_SUM) && !radius_skip;

  rrf_square_root u_square_root (
    .clk(clk),
    .rst_n(rst_n),
    .abort(skip),
    .start(root_start),
    .radicand_in(radicand[21:0]),
    .done(root_done),
    .root(root)
  );

  // every skip ends the job with the ring unchanged
  always_comb begin
    skip = 1'b0;
    if ((state == SOLVER_PROGRAM) && (pc == 7'd0) && (kept < 8'd3)) begin
      skip = 1'b1;
    end
    if (mac_valid && (mac_destination == TO_DET) && below_floor) begin
      skip = 1'b1;
    end
    if (divider_done && divider_overflow) begin
      skip = 1'b1;
    end
    if ((state == SOLVER_SUM) && radius_skip) begin
      skip = 1'b1;
    end
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SOLVER_IDLE;
      division <= DIVISION_DA;
      pc <= 7'd0;
      q_ready <= 1'b0;
      q_taken <= 1'b0;
      db_known <= 1'b0;
      result_skip <= 1'b0;
    end else begin
      if (skip) begin
        state <= SOLVER_RESULT;
        result_skip <= 1'b1;
      end else if (load) begin
        state <= SOLVER_PROGRAM;
        pc <= 7'd0;
        division <= DIVISION_DA;
        q_ready <= 1'b0;
        q_taken <= 1'b0;
        db_known <= 1'b0;
        result_skip <= 1'b0;
      end else begin
        case (state)
          SOLVER_PROGRAM: begin
            if (issue) begin
              pc <= pc + 7'd1;
              if (pc == 7'(PROGRAM_LENGTH - 1)) begin
                state <= SOLVER_WAIT;
              end
            end
          end
          SOLVER_WAIT: begin
            if (divider_done && (division == DIVISION_T)) begin
              state <= SOLVER_SUM;
            end
          end
          SOLVER_SUM: begin
            state <= SOLVER_ROOT;
          end
          SOLVER_ROOT: begin
            if (root_done) begin
              state <= SOLVER_RESULT;
            end
          end
          default: begin
            state <= SOLVER_IDLE;
          end
        endcase

        if (mac_valid && (mac_destination == TO_Q)) begin
          q_ready <= 1'b1;
        end
        if (mac_valid && (mac_destination == TO_T)) begin
          division <= DIVISION_T;
        end
        case (division)
          DIVISION_DA: begin
            if (divider_done && q_ready) begin
              division <= DIVISION_DB;
              q_taken <= 1'b1;
            end else if (divider_done) begin
              division <= DIVISION_WAIT_Q;
            end
          end
          DIVISION_WAIT_Q: begin
            if (q_ready) begin
              division <= DIVISION_DB;
              q_taken <= 1'b1;
            end
          end
          DIVISION_DB: begin
            if (divider_done) begin
              db_known <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // results of the program
  always_ff @(posedge clk) begin
    if (mac_valid) begin
      case (mac_destination)
        TO_S_U:  s_u <= accumulator[18:0];
        TO_S_V:  s_v <= accumulator[18:0];
        TO_C_UU: c_uu <= accumulator[35:0];
        TO_C_VV: c_vv <= accumulator[35:0];
        TO_C_UV: c_uv <= accumulator[36:0];
        TO_C_UZ: c_uz <= accumulator[43:0];
        TO_C_VZ: c_vz <= accumulator[43:0];
        default: begin
        end
      endcase
    end
    if (divider_start) begin
      negative <= accumulator[79];
    end
    if (divider_done && (division == DIVISION_DA)) begin
      da <= signed_quotient;
    end
    if (divider_done && (division == DIVISION_DB)) begin
      db <= signed_quotient;
    end
  end

  assign result_valid = (state == SOLVER_RESULT);
  assign result_candidate = candidate;
  assign result_center_x = 14'({ax, 4'b0000}) + 14'(da);
  assign result_center_y = 14'({ay, 4'b0000}) + 14'(db);
  assign result_radius = root;
  assign result_hits = kept;

endmodule
