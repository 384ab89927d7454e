//------------------------------------------------------------------------------
// bpu_late_select.sv  Two-way select kept as its own module
//------------------------------------------------------------------------------
// Synthesis keeps every module, so a late select stays the last gate before
// its load and is not folded into the logic of either input.
module bpu_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] result
);

  assign result = select ? second : first;

endmodule
