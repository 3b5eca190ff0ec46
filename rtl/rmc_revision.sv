// Revision field

// Synthesis keeps this module with its ports, and the layout joins each bit to one of a tie-high
// and tie-low pair beside the read path, so that a metal-only release can change the revision.
module rmc_revision #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  assign revision = REVISION;

endmodule
