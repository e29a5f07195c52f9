// Revision word built from one tie-high and one tie-low cell per bit.
module ftnr_revision #(
  parameter logic [31:0] VALUE = 32'h0
) (
  output logic [31:0] value
);

  // The unused cell of each pair stays in place with its output open. A later
  // metal-only release flips the bit by moving the net to that output.
  for (genvar k = 0; k < 32; k++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign value[k] = VALUE[k] ? high : low;
  end

endmodule
