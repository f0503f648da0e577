// Test mode and scan shift enable.
module ldc_test_ctrl (
  input  logic scan_mode,
  input  logic scan_en,
  output logic test_mode,
  output logic scan_shift
);

  // The buffer output is the case-analysis point of the test modes.
  sg13g2_buf_1 u_test_mode_buf (
    .A(scan_mode),
    .X(test_mode)
  );

  assign scan_shift = scan_en & test_mode;

endmodule
