// Metal-programmable constant. Every bit has a tie-high and a tie-low cell of its own, placed side by
// side, and the bit's net is wired to one of them: a change of the wiring alone sets the bit, with no
// change to the base layers.
module ldc_revision #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low (.L_LO(low));

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
