// Joining cell of the core clock mux on the ASAP7 kit cell AO221x2_ASAP7_75t_SL.
module clock_join (
  input  logic fast_clock,
  input  logic fast_unmasked,   // A2, case analysis pin
  input  logic safe_clock,
  input  logic safe_unmasked,   // B2, case analysis pin
  input  logic scan_clock,
  output logic core_clock
);

  AO221x2_ASAP7_75t_SL ao221 (
    .A1 (fast_clock),
    .A2 (fast_unmasked),
    .B1 (safe_clock),
    .B2 (safe_unmasked),
    .C  (scan_clock),
    .Y  (core_clock)
  );

endmodule
