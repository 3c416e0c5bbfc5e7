// ==============================================================
//  icg_model.sv   model of the kit clock gate for the proof
// ==============================================================
// The proof runs with one step for each clk edge (sby multiclock off),
// which takes no derived clock, so the model leaves the gate always
// open. The cone of the count (BUSY, the START decode, the request
// synchronizer and the acknowledge) holds no gated register, so the
// count's properties do not depend on the gate. Of the gated registers
// the proof reads only the read data, at the edge after a perform, where
// the real gate is open too. ENA and SE are left unused.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
