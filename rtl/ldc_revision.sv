// Metal-programmable constant whose every bit can be changed on one via mask.
module ldc_revision #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Each bit is a cluster of a tie-high, a buffer and a tie-low in one row. The buffer's input reaches
  // the chosen tie through a single via of the drawn wiring, and its output carries the bit.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));
    (* keep *) sg13g2_buf_1 u_buffer (.A(VALUE[index] ? high : low), .X(value[index]));
  end

endmodule
