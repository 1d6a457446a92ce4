// Linear interpolation of two complex samples at a fraction in sixteenths, over two stages.
module lane_interp (
  input  logic        clk,
  input  logic        enable,      // first stage takes the pair
  input  logic [31:0] s0,
  input  logic [31:0] s1,
  input  logic [3:0]  fraction,
  input  logic        from_s1,     // the fraction counts from s1 (centre past the pair)
  input  logic        backward,    // the fraction counts back from s0 (centre before the pair)
  output logic [31:0] centre       // s0 + ((s1 - s0) m + 8) >> 4, saturated, a cycle after enable
);

  // DIFFERENCE AND PARTIAL PRODUCTS

  // Each part is base 16 + difference fraction + 8 in one carry-save sum, with
  // the four products of the fraction's bits as shifted copies of the difference.
  // Past the pair the base is s1 (m - 16 from it); before it the difference turns.
  logic [31:0] base;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic [5:0][21:0] rows_i;
  logic [5:0][21:0] rows_q;

  assign base = from_s1 ? s1 : s0;
  assign diff_i = backward ? 17'(signed'(s0[15:0])) - 17'(signed'(s1[15:0]))
                           : 17'(signed'(s1[15:0])) - 17'(signed'(s0[15:0]));
  assign diff_q = backward ? 17'(signed'(s0[31:16])) - 17'(signed'(s1[31:16]))
                           : 17'(signed'(s1[31:16])) - 17'(signed'(s0[31:16]));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rows_i[k] = fraction[k] ? 22'(22'(diff_i) <<< k) : 22'd0;
      rows_q[k] = fraction[k] ? 22'(22'(diff_q) <<< k) : 22'd0;
    end
    rows_i[4] = 22'(22'(signed'(base[15:0])) <<< 4);
    rows_q[4] = 22'(22'(signed'(base[31:16])) <<< 4);
    rows_i[5] = 22'd8;
    rows_q[5] = 22'd8;
  end

  // CARRY-SAVE REDUCTION

  logic [21:0] sum_i;
  logic [21:0] carry_i;
  logic [21:0] sum_q;
  logic [21:0] carry_q;

  lane_csa6 u_csa_i (
    .rows  (rows_i),
    .sum   (sum_i),
    .carry (carry_i)
  );

  lane_csa6 u_csa_q (
    .rows  (rows_q),
    .sum   (sum_q),
    .carry (carry_q)
  );

  logic [21:0] sum_i_reg;
  logic [21:0] carry_i_reg;
  logic [21:0] sum_q_reg;
  logic [21:0] carry_q_reg;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_i_reg <= sum_i;
      carry_i_reg <= carry_i;
      sum_q_reg <= sum_q;
      carry_q_reg <= carry_q;
    end
  end

  // FINAL SUMS

  logic [21:0] total_i;
  logic [21:0] total_q;

  lane_add #(.WIDTH(22)) u_add_i (
    .a        (sum_i_reg),
    .b        (carry_i_reg),
    .carry_in (1'b0),
    .sum      (total_i)
  );

  lane_add #(.WIDTH(22)) u_add_q (
    .a        (sum_q_reg),
    .b        (carry_q_reg),
    .carry_in (1'b0),
    .sum      (total_q)
  );

  // SATURATION

  // Read beyond the pair, a part can pass the 16-bit range.
  logic [15:0] centre_i;
  logic [15:0] centre_q;
  logic [7:0]  unused_total;

  function automatic logic [15:0] saturate(input logic signed [17:0] part);
    if (part > 18'sd32767) begin
      return 16'h7fff;
    end else if (part < -18'sd32768) begin
      return 16'h8000;
    end
    return part[15:0];
  endfunction

  assign centre_i = saturate(signed'(total_i[21:4]));
  assign centre_q = saturate(signed'(total_q[21:4]));
  assign unused_total = {total_i[3:0], total_q[3:0]};
  assign centre = {centre_q, centre_i};

endmodule
