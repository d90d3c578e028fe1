// Isolation gate on one slice output bit.
module oit_iso_and (
  input  logic pass,
  input  logic data_in,
  output logic data_out
);

  // A kit cell, kept by name, so that the isolation check finds every gate after synthesis
  (* keep *)
  AND2x2_ASAP7_75t_R u_and (
    .A (data_in),
    .B (pass),
    .Y (data_out)
  );

endmodule
