module fmon_flow_oldest
  import fmon_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic [WAYS-1:0][AGE_WIDTH-1:0] age,
  input  logic [WAYS-1:0]                bypass,
  input  logic [AGE_WIDTH-1:0]           bypass_age,
  output logic [WAYS-1:0]                oldest
);

  // a strictly before b in 8-bit serial arithmetic
  function automatic logic serial_before(input logic [AGE_WIDTH-1:0] a, input logic [AGE_WIDTH-1:0] b);
    logic [AGE_WIDTH-1:0] difference;
    difference = a - b;
    return difference[AGE_WIDTH-1];
  endfunction

  logic [WAYS-1:0][WAYS-1:0] precedes;
  logic [WAYS-1:0]           bypass_precedes;
  logic [WAYS-1:0]           precedes_bypass;
  logic                      bypass_any;
  logic [WAYS-1:0][WAYS-1:0] stored_term;
  logic [WAYS-1:0][WAYS-1:0] bypass_term;
  logic [WAYS-1:0]           stored_candidate;
  logic [WAYS-1:0]           bypass_candidate;
  logic [WAYS-1:0]           candidate;

  assign bypass_any = |bypass;

  for (genvar i = 0; i < WAYS; i++) begin : g_way
    // pairwise order of the stored ages, precedes[j][i]: way j before way i
    // One magnitude compare of the low seven bits serves both directions.
    for (genvar j = 0; j < i; j++) begin : g_pair
      logic sign_differs;
      logic low_less;
      logic low_equal;

      assign sign_differs = age[j][AGE_WIDTH-1] ^ age[i][AGE_WIDTH-1];
      assign low_less = age[j][AGE_WIDTH-2:0] < age[i][AGE_WIDTH-2:0];
      assign low_equal = age[j][AGE_WIDTH-2:0] == age[i][AGE_WIDTH-2:0];
      assign precedes[j][i] = sign_differs ^ low_less;
      assign precedes[i][j] = sign_differs ^ (~low_less & ~low_equal);
    end

    assign precedes[i][i] = 1'b0;

    // order against the age written in flight
    assign bypass_precedes[i] = serial_before(bypass_age, age[i]);
    assign precedes_bypass[i] = serial_before(age[i], bypass_age);

    // a way qualifies when no other way is strictly before it
    // A bypassed way takes the age in flight. At most one valid way can be
    // in flight, and a freed way leaves the set not full, so the choice is unused.
    for (genvar j = 0; j < WAYS; j++) begin : g_term
      if (j == i) begin : g_self
        assign stored_term[i][j] = 1'b1;
        assign bypass_term[i][j] = 1'b1;
      end else begin : g_other
        assign stored_term[i][j] = bypass[j] | ~precedes[j][i];
        assign bypass_term[i][j] = ~precedes_bypass[j];
      end
    end

    assign stored_candidate[i] = (&stored_term[i]) & ~(bypass_any & bypass_precedes[i]);
    assign bypass_candidate[i] = &bypass_term[i];
    assign candidate[i] = bypass[i] ? bypass_candidate[i] : stored_candidate[i];

    // lowest qualifying way, way 0 when none qualifies
    if (i == 0) begin : g_first
      assign oldest[i] = candidate[i] | ~(|candidate);
    end else begin : g_next
      assign oldest[i] = candidate[i] & ~(|candidate[i-1:0]);
    end
  end

endmodule
