// ----------------------------------------------------------------------
// odm_adder.sv
// Han-Carlson prefix adder kept through synthesis
// ----------------------------------------------------------------------

// The flat netlist is mapped by ABC against the delay of its slowest
// cone, the multiplier trees, and area recovery then folds every prefix
// adder beside them back into a carry chain (a 37-bit sum of the solver
// took 35 gate levels). The module is kept, and the group generate of
// every prefix level is a kept net, so that the mapping cannot merge the
// levels into a chain.
(* keep_hierarchy *)
module odm_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int STEPS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] carry;

  assign bit_propagate = a ^ b;

  // Level 0 holds the bit terms, level 1 joins each odd bit with its even
  // neighbour, levels 2 to STEPS join odd bits at twice the distance each
  // time, and the last level completes the even bits.
  for (genvar level = 0; level <= STEPS + 1; level++) begin : g_level
    (* keep *) logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0]            group_propagate;

    if (level == 0) begin : g_bits
      assign group_generate  = (a & b) | WIDTH'(bit_propagate[0] & carry_in);
      assign group_propagate = bit_propagate;
    end else begin : g_prefix
      localparam int DISTANCE = (level == 1 || level == STEPS + 1) ? 1 : 2 ** (level - 1);

      for (genvar position = 0; position < WIDTH; position++) begin : g_position
        localparam bit JOINED = (level <= STEPS) == (position % 2 == 1) && position >= DISTANCE;

        if (JOINED) begin : g_node
          assign group_generate[position]  = g_level[level - 1].group_generate[position]
                                             | (g_level[level - 1].group_propagate[position]
                                                & g_level[level - 1].group_generate[position - DISTANCE]);
          assign group_propagate[position] = g_level[level - 1].group_propagate[position]
                                             & g_level[level - 1].group_propagate[position - DISTANCE];
        end else begin : g_pass
          assign group_generate[position]  = g_level[level - 1].group_generate[position];
          assign group_propagate[position] = g_level[level - 1].group_propagate[position];
        end
      end
    end
  end

  assign carry = {g_level[STEPS + 1].group_generate[WIDTH-2:0], carry_in};
  assign sum   = bit_propagate ^ carry;

endmodule
