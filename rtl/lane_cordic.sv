// Vectoring CORDIC in eight stages: phase and carrier check of one sample per cycle.
module lane_cordic (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [15:0] threshold,
  output logic [7:0]  phase,       // 256 = 2 pi, valid eight cycles after the sample
  output logic        low,         // magnitude below the threshold
  output logic [3:0]  level        // leading one of the magnitude less one, 0 to 15
);

  localparam logic [11:0] ATAN [0:8] = '{12'd512, 12'd302, 12'd160, 12'd81, 12'd41,
                                         12'd20, 12'd10, 12'd5, 12'd3};

  localparam int WIDTH = 15;

  // INPUT SCALING

  // Both parts shift right together until neither exceeds 12 magnitude bits, which keeps the
  // phase and narrows the datapath. The magnitude is shifted back for the carrier check.
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [14:12]       spread;
  logic [1:0]         scale;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  assign in_i = sample[15:0];
  assign in_q = sample[31:16];
  assign spread = in_i[14:12] ^ {3{in_i[15]}} | in_q[14:12] ^ {3{in_q[15]}};

  always_comb begin
    scale = 2'd0;
    if (spread[14]) begin
      scale = 2'd3;
    end else if (spread[13]) begin
      scale = 2'd2;
    end else if (spread[12]) begin
      scale = 2'd1;
    end
  end

  assign scaled_i = in_i >>> scale;
  assign scaled_q = in_q >>> scale;

  // QUADRANT PRE-ROTATION AND STEP 0

  // The pre-rotation by 0 or +-90 degrees and step 0 together give x and y as
  // +-(I + Q) or +-(I - Q), so four sums in parallel replace a negation and a step.
  logic [WIDTH-1:0] i_wide;
  logic [WIDTH-1:0] q_wide;
  logic [WIDTH-1:0] sum_pp;        // I + Q
  logic [WIDTH-1:0] sum_pm;        // I - Q
  logic [WIDTH-1:0] sum_mp;        // Q - I
  logic [WIDTH-1:0] sum_mm;        // -I - Q
  logic [WIDTH-1:0] mm_sum;
  logic [WIDTH-1:0] mm_carry;
  logic [1:0]       unused_scaled;

  assign i_wide = scaled_i[WIDTH-1:0];
  assign q_wide = scaled_q[WIDTH-1:0];
  assign unused_scaled = {scaled_i[15], scaled_q[15]};

  lane_add #(.WIDTH(WIDTH)) u_pp (
    .a        (i_wide),
    .b        (q_wide),
    .carry_in (1'b0),
    .sum      (sum_pp)
  );

  lane_add #(.WIDTH(WIDTH)) u_pm (
    .a        (i_wide),
    .b        (~q_wide),
    .carry_in (1'b1),
    .sum      (sum_pm)
  );

  lane_add #(.WIDTH(WIDTH)) u_mp (
    .a        (q_wide),
    .b        (~i_wide),
    .carry_in (1'b1),
    .sum      (sum_mp)
  );

  // -I - Q = ~I + ~Q + 2, with the constant folded into a carry-save row
  assign mm_sum = ~i_wide ^ ~q_wide ^ WIDTH'(2);
  assign mm_carry = {(~i_wide[WIDTH-2:0] & ~q_wide[WIDTH-2:0]) | ((~i_wide[WIDTH-2:0] ^ ~q_wide[WIDTH-2:0]) & (WIDTH-1)'(2)), 1'b0};

  lane_add #(.WIDTH(WIDTH)) u_mm (
    .a        (mm_sum),
    .b        (mm_carry),
    .carry_in (1'b0),
    .sum      (sum_mm)
  );

  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic [11:0]        start_z;

  always_comb begin
    case ({in_i[15], in_q[15]})
      2'b00: begin
        start_x = sum_pp;
        start_y = sum_mp;
        start_z = 12'd512;
      end
      2'b01: begin
        start_x = sum_pm;
        start_y = sum_pp;
        start_z = 12'd3584;
      end
      2'b10: begin
        start_x = sum_mp;
        start_y = sum_mm;
        start_z = 12'd1536;
      end
      default: begin
        start_x = sum_mm;
        start_y = sum_pm;
        start_z = 12'd2560;
      end
    endcase
  end

  // MICRO-ROTATIONS 1 TO 7, ONE PER STAGE

  logic signed [WIDTH-1:0] x [1:8];
  logic signed [WIDTH-1:0] y [1:8];
  logic [11:0]             z [1:8];
  logic signed [WIDTH-1:0] x_reg [0:6];
  logic signed [WIDTH-1:0] y_reg [0:6];
  logic [11:0]             z_reg [0:6];
  logic [1:0]              scale_reg [0:6];

  assign x[1] = start_x;
  assign y[1] = start_y;
  assign z[1] = start_z;

  // stage register k holds the vector after step k
  for (genvar step = 1; step < 8; step++) begin : g_step
    lane_rotate #(.WIDTH(WIDTH), .STEP(step), .ANGLE(ATAN[step])) u_rotate (
      .x      (x_reg[step - 1]),
      .y      (y_reg[step - 1]),
      .z      (z_reg[step - 1]),
      .x_next (x[step + 1]),
      .y_next (y[step + 1]),
      .z_next (z[step + 1])
    );
  end

  always_ff @(posedge clk) begin
    scale_reg[0] <= scale;
    for (int k = 0; k < 7; k++) begin
      x_reg[k] <= x[k + 1];
      y_reg[k] <= y[k + 1];
      z_reg[k] <= z[k + 1];
    end
    for (int k = 1; k < 7; k++) begin
      scale_reg[k] <= scale_reg[k - 1];
    end
  end

  // STAGE E: STEP 8 ANGLE, ROUNDING, CARRIER CHECK

  // x after step 7 is the magnitude. Step 8 only adds its angle, and the rounding constant
  // of the 8-bit phase is folded in.
  logic [11:0] round_up;
  logic [11:0] round_down;
  logic [17:0] magnitude;
  logic [17:0] below;

  assign magnitude = 18'(x[8]) << scale_reg[6];

  lane_add #(.WIDTH(12)) u_round_up (
    .a        (z[8]),
    .b        (ATAN[8] + 12'd8),
    .carry_in (1'b0),
    .sum      (round_up)
  );

  lane_add #(.WIDTH(12)) u_round_down (
    .a        (z[8]),
    .b        (12'd8 - ATAN[8]),
    .carry_in (1'b0),
    .sum      (round_down)
  );

  lane_add #(.WIDTH(18)) u_compare (
    .a        (magnitude),
    .b        (~{2'b00, threshold}),
    .carry_in (1'b1),
    .sum      (below)
  );

  logic [WIDTH-2:0] unused_y;
  logic [7:0]       unused_round;
  logic [16:0]      unused_below;

  assign unused_y = y[8][WIDTH-2:0];
  assign unused_round = {round_up[3:0], round_down[3:0]};
  assign unused_below = below[16:0];

  // MAGNITUDE LEVEL

  logic [4:0]  leading;     // position of the leading one, 0 for a magnitude below 2

  always_comb begin
    leading = 5'd0;
    for (int k = 1; k < 18; k++) begin
      if (magnitude[k]) begin
        leading = 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    phase <= y[8][WIDTH-1] ? round_down[11:4] : round_up[11:4];
    low <= below[17];
    level <= (leading > 5'd16) ? 4'd15 : ((leading == 5'd0) ? 4'd0 : 4'(leading - 5'd1));
  end

endmodule
