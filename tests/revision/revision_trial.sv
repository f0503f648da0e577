// Small block that reads two revision constants through registers, for the revision change trial.
module revision_trial_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  output logic [7:0] held
);

  logic [7:0] revision;

  ldc_revision #(
    .WIDTH(8),
    .VALUE(8'hA5)
  ) u_revision (
    .value(revision)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= '0;
    else if (load) held <= revision;
  end

endmodule

module revision_trial_tap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  output logic [3:0] held
);

  logic [3:0] version;

  ldc_revision #(
    .WIDTH(4),
    .VALUE(4'h6)
  ) u_version (
    .value(version)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= '0;
    else if (load) held <= version;
  end

endmodule

module revision_trial (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [1:0] select,
  output logic [3:0] data
);

  logic [7:0]  revision;
  logic [3:0]  version;
  logic [15:0] count;

  revision_trial_regs u_regs (.clk, .rst_n, .load, .held(revision));
  revision_trial_tap u_tap (.clk, .rst_n, .load, .held(version));

  // A free-running count gives the clock enough sinks for a tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else count <= count + 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) data <= '0;
    else begin
      case (select)
        2'd0: data <= revision[3:0];
        2'd1: data <= revision[7:4];
        2'd2: data <= version;
        default: data <= count[15:12];
      endcase
    end
  end

endmodule
