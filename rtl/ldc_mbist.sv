// MBIST sequencer for the twelve macros, with its crossings to the TAP.
module ldc_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,    // clock gates open during scan shift
  input  logic       tck,
  input  logic       rst_tck_n,
  input  logic       run_tck,        // MBIST_CTRL.run
  output logic       done_tck,       // synchronised to tck

  output logic       mbist_active,
  output logic       mbist_clear,
  output logic       bist2p_en,
  output logic       bist2p_wr,
  output logic [8:0] bist2p_waddr,
  output logic       bist2p_wbit,
  output logic       bist2p_rd,
  output logic [8:0] bist2p_raddr,
  output logic       bist2p_rbit,
  output logic       bist1p_en,
  output logic       bist1p_wr,
  output logic       bist1p_rd,
  output logic [5:0] bist1p_addr,
  output logic       bist1p_wbit,
  output logic       bist1p_rbit
);

  // RUN AND DONE CROSSINGS
  logic run;
  logic done;

  ldc_sync u_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(run_tck),
    .q(run)
  );

  ldc_sync u_done_sync (
    .clk(tck),
    .rst_n(rst_tck_n),
    .d(done),
    .q(done_tck)
  );

  // ENTRY AND EXIT
  // The macros allow no access in the cycle before and after BIST_EN changes, so the active level
  // leads the enable by one cycle on entry and trails it by one cycle on exit. The macros stay with
  // MBIST after it finishes, until run is cleared.
  typedef enum logic [2:0] {
    M_IDLE,
    M_ENTER,
    M_RUN,
    M_HOLD,
    M_EXIT,
    M_DRAIN,
    M_DONE
  } mbist_state_t;

  mbist_state_t state;
  logic         active;
  logic         bist_en;
  logic         engine_start;
  logic         engine_stop;
  logic         busy_2p;
  logic         busy_1p;

  assign engine_start = (state == M_ENTER) && run;
  assign engine_stop = (state == M_RUN) && !run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= M_IDLE;
      active <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_clear <= 1'b0;
      case (state)
        M_IDLE: begin
          if (run) begin
            active <= 1'b1;
            done <= 1'b0;
            mbist_clear <= 1'b1;
            state <= M_ENTER;
          end
        end
        M_ENTER: begin
          if (run) begin
            bist_en <= 1'b1;
            state <= M_RUN;
          end else begin
            state <= M_DRAIN;
          end
        end
        M_RUN: begin
          if (!run) begin
            state <= M_EXIT;
          end else if (!busy_2p && !busy_1p) begin
            done <= 1'b1;
            state <= M_HOLD;
          end
        end
        M_HOLD: begin
          if (!run) begin
            state <= M_EXIT;
          end
        end
        M_EXIT: begin
          bist_en <= 1'b0;
          state <= M_DRAIN;
        end
        M_DRAIN: begin
          active <= 1'b0;
          state <= M_DONE;
        end
        default: begin
          if (!run) begin
            state <= M_IDLE;
          end
        end
      endcase
    end
  end

  // ENGINES
  logic [8:0] addr_2p;

  ldc_mbist_engine_2p u_engine_2p (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(engine_start),
    .stop(engine_stop),
    .busy(busy_2p),
    .wr(bist2p_wr),
    .rd(bist2p_rd),
    .addr(addr_2p),
    .wbit(bist2p_wbit),
    .rbit(bist2p_rbit)
  );

  ldc_mbist_engine_1p u_engine_1p (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start),
    .stop(engine_stop),
    .busy(busy_1p),
    .wr(bist1p_wr),
    .rd(bist1p_rd),
    .addr(bist1p_addr),
    .wbit(bist1p_wbit),
    .rbit(bist1p_rbit)
  );

  assign bist2p_waddr = addr_2p;
  assign bist2p_raddr = addr_2p;
  assign bist2p_en = bist_en;
  assign bist1p_en = bist_en;

  // The buffer output is the case-analysis point of the MBIST mode.
  sg13g2_buf_1 u_active_buf (
    .A(active),
    .X(mbist_active)
  );

endmodule
