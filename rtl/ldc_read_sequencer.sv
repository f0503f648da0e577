// Read pointers of the containers: direct load on open, one step per east basic frame.
module ldc_read_sequencer
  import ldc_pkg::*;
#(
  parameter int N_CONTAINERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,      // clock gates open during scan shift
  input  logic        east_run,
  input  logic [4:0]  east_word,
  input  logic [14:0] word_position,
  input  logic        locked,
  input  logic        comp_valid,
  input  logic        filled,
  input  logic        mbist_active,
  input  logic [11:0] target,           // clamped target of the container in stage 0
  input  logic        target_enable,
  output logic        read_valid,
  output logic        read_en,
  output logic        read_open,
  output logic [8:0]  read_addr0,
  output logic [8:0]  read_addr1,
  output logic        read_swap,        // older sample in bank 1
  output logic [5:0]  read_fraction,
  output logic [15:0] open_mask,
  output logic [4:0]  phase
);

  // FRAME SNAPSHOT
  // The base is 2 * (receive position at the west pins when word 0 is read) - 10, so that
  // the applied delay of a container is base - pointer. The input register lags the pins
  // by one cycle and the read address by one more.
  // The first two targets of a frame are read late in the frame before, so containers
  // open from the second frame after the east timing starts.
  logic [15:0] frame_base;
  logic        frame_ok;
  logic        primed;
  logic        comp_seen;

  logic        frame_start;
  logic        frame_clk;

  assign frame_start = east_run && (east_word == '0);

  ldc_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_start),
    .test_enable(test_enable),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= '0;
    end else begin
      frame_base <= {word_position, 1'b0} - 16'd6;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok <= 1'b0;
      primed <= 1'b0;
      comp_seen <= 1'b0;
      phase <= '0;
    end else if (!east_run) begin
      frame_ok <= 1'b0;
      primed <= 1'b0;
      comp_seen <= 1'b0;
    end else if (east_word == '0) begin
      // The targets of the first containers are formed late in the frame before, so a container
      // opens only once COMP was valid at the start of that frame too.
      frame_ok <= primed && locked && comp_valid && comp_seen && filled && !mbist_active;
      primed <= 1'b1;
      comp_seen <= comp_valid;
      if (locked) begin
        phase <= word_position[4:0] + 5'd2;
      end
    end
  end

  // SLOT DECODE
  logic       slot_hit;
  logic [3:0] slot_container;

  always_comb begin
    slot_hit = 1'b0;
    slot_container = '0;
    for (int k = 0; k < N_CONTAINERS; k++) begin
      if (east_word == 5'(first_word(N_CONTAINERS, k) - 2)) begin
        slot_hit = 1'b1;
        slot_container = 4'(k);
      end
    end
  end

  // STAGE 0: POINTER SELECT
  logic [15:0] pointer [N_CONTAINERS];
  logic [15:0] pointer_selected;
  logic        stage1_valid;
  logic [3:0]  stage1_container;
  logic [15:0] stage1_pointer;
  logic [15:0] stage1_sum;
  logic [11:0] stage1_target;
  logic        stage1_enable;

  logic        slot_valid;
  logic        stage1_clk;

  assign pointer_selected = pointer[slot_container];
  assign slot_valid = slot_hit && east_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= slot_valid;
    end
  end

  // Stage registers load only in a container's slot: every reader qualifies them by the valid bit.
  ldc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(slot_valid),
    .test_enable(test_enable),
    .gclk(stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_container <= '0;
      stage1_pointer <= '0;
      stage1_sum <= '0;
      stage1_target <= '0;
      stage1_enable <= 1'b0;
    end else begin
      stage1_container <= slot_container;
      stage1_pointer <= pointer_selected;
      stage1_sum <= pointer_selected + 16'(target);
      stage1_target <= target;
      stage1_enable <= target_enable;
    end
  end

  // STAGE 1: STEP DECISION
  logic [N_CONTAINERS-1:0] open;
  logic [15:0]             open_lookup;   // every container index reads a defined bit
  logic [15:0] difference;   // applied delay less target
  logic        condition;
  logic        stage2_valid;
  logic [3:0]  stage2_container;
  logic        stage2_open;
  logic        stage2_load;
  logic        stage2_up;
  logic        stage2_down;
  logic [15:0] stage2_pointer;
  logic [15:0] stage2_load_value;

  logic        stage2_clk;

  assign difference = frame_base - stage1_sum;
  assign condition = frame_ok && stage1_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  ldc_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .gclk(stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_container <= '0;
      stage2_open <= 1'b0;
      stage2_load <= 1'b0;
      stage2_up <= 1'b0;
      stage2_down <= 1'b0;
      stage2_pointer <= '0;
      stage2_load_value <= '0;
    end else begin
      stage2_container <= stage1_container;
      stage2_open <= condition;
      stage2_load <= condition && !open_lookup[stage1_container];
      stage2_up <= condition && open_lookup[stage1_container] && !difference[15] && (difference != '0);
      stage2_down <= condition && open_lookup[stage1_container] && difference[15];
      stage2_pointer <= stage1_pointer;
      stage2_load_value <= frame_base - 16'(stage1_target);
    end
  end

  // STAGE 2: POINTER UPDATE
  logic [15:0] pointer_used;
  logic [15:0] pointer_next;
  logic [5:0]  index;

  assign pointer_used = stage2_load ? stage2_load_value : stage2_pointer;
  assign index = pointer_used[11:6];

  always_comb begin
    if (stage2_up) begin
      pointer_next = pointer_used + 16'd65;
    end else if (stage2_down) begin
      pointer_next = pointer_used + 16'd63;
    end else begin
      pointer_next = pointer_used + 16'd64;
    end
  end

  for (genvar k = 0; k < N_CONTAINERS; k++) begin : g_pointer
    logic        update;
    logic        gated_clk;
    logic [15:0] value;

    assign update = stage2_valid && stage2_open && (stage2_container == 4'(k));

    ldc_clock_gate u_gate (
      .clk(clk),
      .enable(update),
      .test_enable(test_enable),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= pointer_next;
      end
    end

    assign pointer[k] = value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open[k] <= 1'b0;
      end else if (!east_run) begin
        open[k] <= 1'b0;
      end else if (stage2_valid && (stage2_container == 4'(k))) begin
        open[k] <= stage2_open;
      end
    end
  end

  assign open_lookup = 16'(open);
  assign open_mask = open_lookup;

  // READ REGISTERS
  // Bank 1 always holds the odd one of the two samples, at row index[5:1].
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_en <= 1'b0;
      read_open <= 1'b0;
    end else begin
      read_valid <= stage2_valid;
      read_en <= stage2_valid && stage2_open;
      read_open <= stage2_valid && stage2_open && !mbist_active;
    end
  end

  ldc_clock_gate u_read_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(test_enable),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr0 <= '0;
      read_addr1 <= '0;
      read_swap <= 1'b0;
      read_fraction <= '0;
    end else begin
      read_addr0 <= {index[5:1] + 5'(index[0]), stage2_container};
      read_addr1 <= {index[5:1], stage2_container};
      read_swap <= index[0];
      read_fraction <= pointer_used[5:0];
    end
  end

endmodule
