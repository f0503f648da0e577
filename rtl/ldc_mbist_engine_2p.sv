// March C- over the 512 words of the two-port banks, writing port A and reading port B.
module ldc_mbist_engine_2p (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,   // clock gates open during scan shift
  input  logic       start,     // one-cycle pulse
  input  logic       stop,
  output logic       busy,
  output logic       wr,
  output logic       rd,
  output logic [8:0] addr,
  output logic       wbit,
  output logic       rbit       // expected value of the read issued with it
);

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0] element;
  logic [8:0] step;
  logic       write_phase;
  logic       read_write;
  logic       descending;
  logic       read_op;
  logic       write_op;

  assign read_write = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_op = (element == 3'd5) || (read_write && !write_phase);
  assign write_op = (element == 3'd0) || (read_write && write_phase);

  // Each read and write of an address take separate cycles, so a read and a write never meet in one cycle.
  logic step_load;
  logic step_clk;

  assign step_load = start || (!stop && busy && !(read_write && !write_phase));

  ldc_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_load),
    .test_enable(test_enable),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= '0;
    end else begin
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      element <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      element <= '0;
      write_phase <= 1'b0;
    end else if (stop) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (read_write && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (&step) begin
          if (element == 3'd5) begin
            busy <= 1'b0;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr <= 1'b0;
      rd <= 1'b0;
      addr <= '0;
      wbit <= 1'b0;
      rbit <= 1'b0;
    end else begin
      wr <= busy && !stop && write_op;
      rd <= busy && !stop && read_op;
      addr <= descending ? ~step : step;
      wbit <= element[0];
      rbit <= !element[0];
    end
  end

endmodule
