//------------------------------------------------------------------------------
// bpu_late_and.sv  Three-input AND kept as its own module
//------------------------------------------------------------------------------
// Synthesis keeps every module, so a late signal passes one gate here and is
// not merged into the logic that it shares with other terms.
module bpu_late_and (
  input  logic late,
  input  logic match,
  input  logic armed,
  output logic result
);

  assign result = late & match & armed;

endmodule
