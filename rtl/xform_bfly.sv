// Butterfly lane for radix 2, 3, 4 and 5: group register, one output a cycle, trivial output 0 on its own path.
module xform_bfly #(
  parameter int RADIX5 = 1,            // lane 0 runs the radix-5 first stage
  parameter int TAG_W = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // group load from the register file
  input  logic                  load,
  input  logic                  load_late,      // start two cycles after the load instead of one
  input  logic [4:0][35:0]      rd,
  input  logic [2:0]            radix,
  input  logic                  shift2,         // two bits of shift in this stage, else one
  input  logic                  dft,            // exp(-j...) direction
  input  logic [12:0]           step,           // twiddle angle of output 1
  input  logic [TAG_W-1:0]      tag,

  // twiddle request, one cycle after the output is issued
  output logic                  tw_valid,
  output logic [12:0]           tw_angle,
  output logic                  tw_dft,

  // butterfly output for the rotator, three cycles after issue
  output logic                  b_valid,
  output logic [17:0]           b_i,
  output logic [17:0]           b_q,
  output logic [2:0]            b_k,            // output index, valid with b_valid
  output logic [TAG_W-1:0]      b_tag,

  // output 0, two cycles after the group starts (tag) and three cycles after (data)
  output logic                  zero_tag_valid,
  output logic [TAG_W-1:0]      zero_tag,
  output logic                  zero_valid,
  output logic [35:0]           zero_data
);

  localparam int XW = 18;
  localparam int SW = 38;

  // GROUP REGISTER
  logic signed [XW-1:0] x_i [5];
  logic signed [XW-1:0] x_q [5];
  logic [2:0] group_radix;
  logic [4:2] group_more;               // input m counts in the sum
  logic group_shift2;
  logic group_dft;
  logic [12:0] group_step;
  logic [TAG_W-1:0] group_tag;
  logic pending_wait;
  logic start;
  logic issue;
  logic [2:0] issue_k;
  logic [12:0] issue_angle;
  logic issue_two;                      // k = 2
  logic issue_outer;                    // k = 1 or 4
  logic issue_plus;                     // operand sign of output k and the direction
  logic issue_plus_re;                  // copy of issue_plus for the radix-4 real sum
  logic issue_plus_im;                  // copy of issue_plus for the radix-4 imaginary sum
  logic [13:0] angle_sum;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int m = 0; m < 5; m++) begin
        x_i[m] <= rd[m][17:0];
        x_q[m] <= rd[m][35:18];
      end
      group_radix <= radix;
      for (int m = 2; m < 5; m++) begin
        group_more[m] <= 3'(m) < radix;
      end
      group_shift2 <= shift2;
      group_dft <= dft;
      group_step <= step;
      group_tag <= tag;
    end
  end

  // ISSUE SEQUENCE
  // Output 0 and output 1 leave in the start cycle, outputs 2 .. r-1 one a cycle after it.
  // A load never comes before the last issue of the previous group, so the load itself sets
  // output 1 and its angle up for the start and the start needs no select.
  assign angle_sum = 14'(issue_angle) + 14'(group_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_wait <= 1'b0;
      start <= 1'b0;
      issue <= 1'b0;
    end else begin
      pending_wait <= load && load_late;
      start <= load ? !load_late : pending_wait;
      issue <= (load ? !load_late : pending_wait) || (issue && issue_k + 3'd1 < group_radix);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      issue_k <= 3'd1;
      issue_angle <= step;
      issue_two <= 1'b0;
      issue_outer <= 1'b1;
    end else if (issue) begin
      issue_k <= issue_k + 3'd1;
      issue_angle <= (angle_sum >= 14'd8640) ? 13'(angle_sum - 14'd8640) : angle_sum[12:0];
      issue_two <= issue_k == 3'd1;
      issue_outer <= issue_k == 3'd3;
    end
  end

  // The radix-4 sums take their sign from copies of their own, apart from the hundred-odd selects
  // of issue_plus, whose buffer chain made the sums miss setup at global route. The keep stops
  // synthesis from merging the three registers again.
  (* keep *) always_ff @(posedge clk) begin
    if (load) begin
      issue_plus <= !dft;
      issue_plus_re <= !dft;
      issue_plus_im <= !dft;
    end else if (issue) begin
      issue_plus <= (issue_k == 3'd1 && group_radix != 3'd3) ^ group_dft;
      issue_plus_re <= (issue_k == 3'd1 && group_radix != 3'd3) ^ group_dft;
      issue_plus_im <= (issue_k == 3'd1 && group_radix != 3'd3) ^ group_dft;
    end
  end

  // P1: OPERANDS OF OUTPUT k
  // b = 65536*X0 - 32768*v + C1*w + S1*p + S2*q + S3*p3, with the signs of output k and of the
  // direction folded into the operands. Radix 2 and 4 use X0 alone.
  logic signed [19:0] x0_re;
  logic signed [19:0] x0_im;
  logic signed [18:0] v_re;
  logic signed [18:0] v_im;
  logic signed [19:0] w_re;
  logic signed [19:0] w_im;
  logic signed [18:0] p_re;
  logic signed [18:0] p_im;
  logic signed [18:0] q_re;
  logic signed [18:0] q_im;
  logic signed [18:0] p3_re;
  logic signed [18:0] p3_im;

  function automatic logic signed [18:0] diff(input logic signed [XW-1:0] a, input logic signed [XW-1:0] b,
                                              input logic negate);
    return negate ? 19'(b) - 19'(a) : 19'(a) - 19'(b);
  endfunction

  always_comb begin
    x0_re = '0;
    x0_im = '0;
    v_re = '0;
    v_im = '0;
    w_re = '0;
    w_im = '0;
    p_re = '0;
    p_im = '0;
    q_re = '0;
    q_im = '0;
    p3_re = '0;
    p3_im = '0;
    case (group_radix)
      3'd2: begin
        x0_re = 20'(x_i[0]) - 20'(x_i[1]);
        x0_im = 20'(x_q[0]) - 20'(x_q[1]);
      end
      3'd4: begin
        if (issue_two) begin
          x0_re = 20'(x_i[0]) - 20'(x_i[1]) + 20'(x_i[2]) - 20'(x_i[3]);
          x0_im = 20'(x_q[0]) - 20'(x_q[1]) + 20'(x_q[2]) - 20'(x_q[3]);
        end else begin
          // (x0 - x2) +- j (x1 - x3), the sign set by k and the direction
          x0_re = 20'(x_i[0]) - 20'(x_i[2]) + (issue_plus_re ? 20'(x_q[3]) - 20'(x_q[1]) : 20'(x_q[1]) - 20'(x_q[3]));
          x0_im = 20'(x_q[0]) - 20'(x_q[2]) + (issue_plus_im ? 20'(x_i[1]) - 20'(x_i[3]) : 20'(x_i[3]) - 20'(x_i[1]));
        end
      end
      3'd3: begin
        x0_re = 20'(x_i[0]);
        x0_im = 20'(x_q[0]);
        v_re = 19'(x_i[1]) + 19'(x_i[2]);
        v_im = 19'(x_q[1]) + 19'(x_q[2]);
        p3_re = diff(x_q[1], x_q[2], issue_plus);
        p3_im = diff(x_i[1], x_i[2], !issue_plus);
      end
      default: begin
        if (RADIX5 != 0) begin
          // k = 1, 4 pair (x1, x4) with C1 and S1; k = 2, 3 swap the roles of the two pairs
          x0_re = 20'(x_i[0]);
          x0_im = 20'(x_q[0]);
          v_re = issue_outer ? 19'(x_i[2]) + 19'(x_i[3]) : 19'(x_i[1]) + 19'(x_i[4]);
          v_im = issue_outer ? 19'(x_q[2]) + 19'(x_q[3]) : 19'(x_q[1]) + 19'(x_q[4]);
          w_re = issue_outer ? 20'(x_i[1]) + 20'(x_i[4]) - 20'(x_i[2]) - 20'(x_i[3])
                             : 20'(x_i[2]) + 20'(x_i[3]) - 20'(x_i[1]) - 20'(x_i[4]);
          w_im = issue_outer ? 20'(x_q[1]) + 20'(x_q[4]) - 20'(x_q[2]) - 20'(x_q[3])
                             : 20'(x_q[2]) + 20'(x_q[3]) - 20'(x_q[1]) - 20'(x_q[4]);
          if (issue_outer) begin
            p_re = diff(x_q[1], x_q[4], issue_plus);
            q_re = diff(x_q[2], x_q[3], issue_plus);
            p_im = diff(x_i[1], x_i[4], !issue_plus);
            q_im = diff(x_i[2], x_i[3], !issue_plus);
          end else begin
            p_re = diff(x_q[3], x_q[2], issue_plus);
            q_re = diff(x_q[1], x_q[4], issue_plus);
            p_im = diff(x_i[3], x_i[2], !issue_plus);
            q_im = diff(x_i[1], x_i[4], !issue_plus);
          end
        end
      end
    endcase
  end

  logic p1_valid;
  logic [2:0] p1_k;
  logic p1_shift2;
  logic [TAG_W-1:0] p1_tag;
  logic signed [19:0] p1_x0_re;
  logic signed [19:0] p1_x0_im;
  logic signed [18:0] p1_v_re;
  logic signed [18:0] p1_v_im;
  logic signed [19:0] p1_w_re;
  logic signed [19:0] p1_w_im;
  logic signed [18:0] p1_p_re;
  logic signed [18:0] p1_p_im;
  logic signed [18:0] p1_q_re;
  logic signed [18:0] p1_q_im;
  logic signed [18:0] p1_p3_re;
  logic signed [18:0] p1_p3_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      p1_k <= issue_k;
      p1_shift2 <= group_shift2;
      p1_tag <= group_tag;
      p1_x0_re <= x0_re;
      p1_x0_im <= x0_im;
      p1_v_re <= v_re;
      p1_v_im <= v_im;
      p1_w_re <= w_re;
      p1_w_im <= w_im;
      p1_p_re <= p_re;
      p1_p_im <= p_im;
      p1_q_re <= q_re;
      p1_q_im <= q_im;
      p1_p3_re <= p3_re;
      p1_p3_im <= p3_im;
      tw_angle <= issue_angle;
      tw_dft <= group_dft;
    end
  end

  assign tw_valid = p1_valid;

  // P2: CONSTANT PRODUCTS IN CARRY-SAVE FORM
  // C1 = 20252, S1 = 62328, S2 = 38521 (radix 5) and S3 = 56756 (radix 3) in canonical signed
  // digits. A negative digit is an inverted row whose +1 joins the constant row, together with
  // the 2^(15 + shift) - 1 of the rounding in P3.
  localparam int PROWS = (RADIX5 != 0) ? 26 : 9;

  // A row is the 20-bit operand, inverted for a negative digit, with its sign bit inverted so
  // that it needs no sign extension; OFFSET takes the 2^19 of each row back, and a negative
  // digit's missing 2^k joins it as well.
  function automatic logic [SW-1:0] term(input logic signed [19:0] a, input int k, input logic negative);
    logic [19:0] value;
    value = negative ? ~a : a;
    return SW'({~value[19], value[18:0]}) << k;
  endfunction

  function automatic logic [SW-1:0] offset(input int k, input logic negative);
    return (negative ? SW'(1) << k : '0) - (SW'(1) << (19 + k));
  endfunction

  function automatic logic [1:0][SW-1:0] compress(input logic [SW-1:0] rows [PROWS]);
    logic [SW-1:0] work [PROWS];
    logic [SW-1:0] next_rows [PROWS];
    int count;
    int next;
    int i;
    work = rows;
    count = PROWS;
    while (count > 2) begin
      next = 0;
      for (i = 0; i + 2 < count; i += 3) begin
        next_rows[next] = work[i] ^ work[i + 1] ^ work[i + 2];
        next_rows[next + 1] = ((work[i] & work[i + 1]) | (work[i] & work[i + 2]) | (work[i + 1] & work[i + 2])) << 1;
        next += 2;
      end
      for (; i < count; i++) begin
        next_rows[next] = work[i];
        next++;
      end
      for (int r = 0; r < PROWS; r++) begin
        work[r] = (r < next) ? next_rows[r] : '0;
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

  localparam int SHIFT [25] = '{16, 15, 16, 13, 9, 6, 4, 2,
                                 14, 12, 8, 5, 2, 16, 12, 10, 7, 3, 15, 13, 11, 9, 7, 3, 0};
  localparam logic [24:0] MINUS = 25'b0101100110101010001111010;

  function automatic logic [SW-1:0] constant_row(input logic two);
    logic [SW-1:0] sum;
    sum = two ? SW'(18'h1ffff) : SW'(17'h0ffff);
    for (int r = 0; r < PROWS - 1; r++) begin
      sum = sum + offset(SHIFT[r], MINUS[r]);
    end
    return sum;
  endfunction

  function automatic logic [1:0][SW-1:0] products(input logic signed [19:0] x0, input logic signed [18:0] v,
                                                   input logic signed [19:0] w, input logic signed [18:0] p,
                                                   input logic signed [18:0] q, input logic signed [18:0] p3,
                                                   input logic two);
    logic [SW-1:0] rows [PROWS];
    logic signed [19:0] operand [25];
    for (int r = 0; r < 25; r++) begin
      operand[r] = r == 0 ? x0 : r == 1 ? 20'(v) : r < 8 ? 20'(p3) : r < 13 ? w : r < 18 ? 20'(p) : 20'(q);
    end
    for (int r = 0; r < PROWS - 1; r++) begin
      rows[r] = term(operand[r], SHIFT[r], MINUS[r]);
    end
    rows[PROWS - 1] = constant_row(two);
    return compress(rows);
  endfunction

  logic p2_valid;
  logic [2:0] p2_k;
  logic p2_shift2;
  logic [TAG_W-1:0] p2_tag;
  logic [1:0][SW-1:0] p2_re;
  logic [1:0][SW-1:0] p2_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_k <= p1_k;
      p2_shift2 <= p1_shift2;
      p2_tag <= p1_tag;
      p2_re <= products(p1_x0_re, p1_v_re, p1_w_re, p1_p_re, p1_q_re, p1_p3_re, p1_shift2);
      p2_im <= products(p1_x0_im, p1_v_im, p1_w_im, p1_p_im, p1_q_im, p1_p3_im, p1_shift2);
    end
  end

  // P3: FINAL ADD, ROUND, SATURATE
  // The rows hold b + 2^(n-1) - 1 with n = 16 + shift. Rounding half away from zero takes that
  // sum shifted by n when it is negative, and the sum plus one shifted otherwise.
  function automatic logic [17:0] round_sat(input logic [1:0][SW-1:0] rows, input logic two);
    logic [SW-1:0] low_sum;
    logic [SW-1:0] high_sum;
    logic [SW-1:0] sum;
    logic [21:0] pick;
    low_sum = rows[0] + rows[1];
    high_sum = rows[0] + rows[1] + SW'(1);
    sum = low_sum[SW-1] ? low_sum : high_sum;
    pick = two ? 22'($signed(sum) >>> 18) : 22'($signed(sum) >>> 17);
    if (!pick[21] && pick[20:17] != '0) begin
      return 18'h1ffff;
    end else if (pick[21] && pick[20:17] != '1) begin
      return 18'h20000;
    end
    return pick[17:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      b_i <= round_sat(p2_re, p2_shift2);
      b_q <= round_sat(p2_im, p2_shift2);
      b_k <= p2_k;
      b_tag <= p2_tag;
    end
  end

  // OUTPUT 0: SUM OF THE GROUP, NO CONSTANT AND NO TWIDDLE
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;
  logic z1_valid;
  logic z1_shift2;
  logic [TAG_W-1:0] z1_tag;
  logic signed [20:0] z1_re;
  logic signed [20:0] z1_im;
  logic [35:0] z2_data;

  // the inputs beyond the radix count as zero
  always_comb begin
    logic signed [20:0] more_re [3];
    logic signed [20:0] more_im [3];
    for (int m = 2; m < 5; m++) begin
      more_re[m - 2] = group_more[m] ? 21'(x_i[m]) : '0;
      more_im[m - 2] = group_more[m] ? 21'(x_q[m]) : '0;
    end
    sum_re = 21'(x_i[0]) + 21'(x_i[1]) + more_re[0] + more_re[1] + more_re[2];
    sum_im = 21'(x_q[0]) + 21'(x_q[1]) + more_im[0] + more_im[1] + more_im[2];
  end

  function automatic logic [17:0] round_sat_small(input logic signed [20:0] x, input logic two);
    logic signed [20:0] high;
    logic carry;
    if (two) begin
      high = x >>> 2;
      carry = x[1] && (!x[20] || x[0]);
    end else begin
      high = x >>> 1;
      carry = x[0] && !x[20];
    end
    high = high + 21'(carry);
    if (high > 21'sd131071) begin
      return 18'h1ffff;
    end else if (high < -21'sd131072) begin
      return 18'h20000;
    end
    return high[17:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z1_valid <= 1'b0;
      zero_tag_valid <= 1'b0;
      zero_valid <= 1'b0;
    end else begin
      z1_valid <= start;
      zero_tag_valid <= z1_valid;
      zero_valid <= zero_tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      z1_re <= sum_re;
      z1_im <= sum_im;
      z1_shift2 <= group_shift2;
      z1_tag <= group_tag;
    end
    if (z1_valid) begin
      z2_data <= {round_sat_small(z1_im, z1_shift2), round_sat_small(z1_re, z1_shift2)};
      zero_tag <= z1_tag;
    end
    if (zero_tag_valid) begin
      zero_data <= z2_data;
    end
  end

  // CHECKS
  // A load must not cut into a group that still has outputs to issue.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && (pending_wait || issue && issue_k + 3'd1 < group_radix)));
    end
  end

endmodule
