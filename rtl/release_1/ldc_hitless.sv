// Container map of one port: fixed target reads, register access, swap and half copy.
module ldc_hitless
  import ldc_pkg::*;
#(
  parameter int N_CONTAINERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_shift,
  input  logic        mbist_active,
  input  logic        mbist_block,
  input  logic        east_run,
  input  logic [4:0]  east_word,
  input  logic [7:0]  east_bf,
  input  logic [15:0] comp,
  input  logic        map_req,
  input  logic        map_we,
  input  logic [5:0]  map_addr,
  input  logic [16:0] map_wdata,
  output logic        map_ack,
  output logic [16:0] map_rdata,
  input  logic        swap_req,
  output logic        map_active,
  output logic        swap_pending,
  output logic [11:0] target,           // for the container in read sequencer stage 0
  output logic        target_enable,
  input  logic        mbist_clear,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic        bist_write_bit,
  input  logic        bist_read_bit,
  output logic        map_fail,
  output logic [5:0]  map_fail_addr
);

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_FIXED,     // one pass of the fixed reads feeds the shadow half
    COPY_REST       // the remaining entries are read in free cycles
  } copy_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_DONE     // map_req is still high in the cycle after the acknowledge
  } access_state_t;

  // FIXED SLOT DECODE
  // The entry of container k is loaded four cycles before its pointer stage 0, where the
  // clamped target is then ready.
  logic       fixed_hit;
  logic [3:0] fixed_container;
  logic       fixed;

  always_comb begin
    fixed_hit = 1'b0;
    fixed_container = '0;
    for (int k = 0; k < N_CONTAINERS; k++) begin
      if (east_word == 5'(first_word(N_CONTAINERS, k) - 6)) begin
        fixed_hit = 1'b1;
        fixed_container = 4'(k);
      end
    end
  end

  assign fixed = fixed_hit && east_run;

  // MAP MEMORY
  logic        mem_en;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [16:0] mem_wdata;
  logic [16:0] mem_rdata;
  logic [46:0] mem_rdata_unused;

  ldc_sram_1p u_map (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_shift(scan_shift),
    .mbist_block(mbist_block),
    .mem_en(mem_en),
    .write_en(mem_we),
    .addr(mem_addr),
    .write_data({47'd0, mem_wdata}),
    .read_data({mem_rdata_unused, mem_rdata}),
    .mbist_clear(mbist_clear),
    .bist_en(bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_write_bit(bist_write_bit),
    .bist_read_bit(bist_read_bit),
    .fail(map_fail),
    .fail_addr(map_fail_addr)
  );

  // ACCESS SELECT
  copy_state_t   copy_state;
  access_state_t access_state;
  logic [4:0]    copy_window;
  logic [5:0]    copy_next;
  logic [1:0]    fifo_count;
  logic [16:0]   fifo_data [2];
  logic [4:0]    fifo_index [2];
  logic          tag1_copy;
  logic          tag2_copy;
  logic          tag3_copy;
  logic          tag1_access;
  logic          tag2_access;
  logic          tag3_access;
  logic [4:0]    tag1_index;
  logic [4:0]    tag2_index;
  logic [4:0]    tag3_index;
  logic [2:0]    occupancy;
  logic          copy_write;
  logic          copy_read;
  logic          access_start;
  logic          access_skip;    // MBIST owns the macro

  assign occupancy = 3'(fifo_count) + 3'(tag1_copy) + 3'(tag2_copy) + 3'(tag3_copy);
  assign copy_write = !fixed && (copy_state != COPY_IDLE) && (fifo_count != '0);
  assign copy_read = !fixed && (copy_state == COPY_REST) && (fifo_count == '0)
                     && (occupancy <= 3'd1) && !copy_next[5];
  assign access_skip = (access_state == ACCESS_IDLE) && map_req && mbist_active;
  assign access_start = !fixed && (copy_state == COPY_IDLE) && (access_state == ACCESS_IDLE)
                        && map_req && !mbist_active && !(map_we && swap_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
      tag1_copy <= 1'b0;
      tag1_access <= 1'b0;
      tag1_index <= '0;
    end else begin
      mem_en <= fixed || copy_write || copy_read || access_start;
      mem_we <= copy_write || (access_start && map_we);
      tag1_copy <= (fixed && (copy_state == COPY_FIXED)) || copy_read;
      tag1_access <= access_start && !map_we;
      if (fixed) begin
        mem_addr <= {map_active, 1'b0, fixed_container};
        tag1_index <= {1'b0, fixed_container};
      end else if (copy_write) begin
        mem_addr <= {!map_active, fifo_index[0]};
        mem_wdata <= fifo_data[0];
      end else if (copy_read) begin
        mem_addr <= {map_active, copy_next[4:0]};
        tag1_index <= copy_next[4:0];
      end else if (access_start) begin
        mem_addr <= map_addr;
        mem_wdata <= map_wdata;
      end
    end
  end

  // READ TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2_copy <= 1'b0;
      tag3_copy <= 1'b0;
      tag2_access <= 1'b0;
      tag3_access <= 1'b0;
      tag2_index <= '0;
      tag3_index <= '0;
    end else begin
      tag2_copy <= tag1_copy;
      tag3_copy <= tag2_copy;
      tag2_access <= tag1_access;
      tag3_access <= tag2_access;
      tag2_index <= tag1_index;
      tag3_index <= tag2_index;
    end
  end

  // TARGET
  logic signed [16:0] target_sum;

  assign target_sum = 17'(signed'(comp)) + 17'(signed'(mem_rdata[15:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 12'(DELAY_MIN);
      target_enable <= 1'b0;
    end else begin
      target_enable <= mem_rdata[16];
      if (target_sum < 17'sd64) begin
        target <= 12'(DELAY_MIN);
      end else if (target_sum > 17'sd4028) begin
        target <= 12'(DELAY_MAX);
      end else begin
        target <= target_sum[11:0];
      end
    end
  end

  // COPY BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      for (int i = 0; i < 2; i++) begin
        fifo_data[i] <= '0;
        fifo_index[i] <= '0;
      end
    end else begin
      case ({tag3_copy, copy_write})
        2'b10: begin
          fifo_data[fifo_count[0]] <= mem_rdata[16:0];
          fifo_index[fifo_count[0]] <= tag3_index;
          fifo_count <= fifo_count + 2'd1;
        end
        2'b01: begin
          fifo_data[0] <= fifo_data[1];
          fifo_index[0] <= fifo_index[1];
          fifo_count <= fifo_count - 2'd1;
        end
        2'b11: begin
          if (fifo_count == 2'd1) begin
            fifo_data[0] <= mem_rdata[16:0];
            fifo_index[0] <= tag3_index;
          end else begin
            fifo_data[0] <= fifo_data[1];
            fifo_index[0] <= fifo_index[1];
            fifo_data[1] <= mem_rdata[16:0];
            fifo_index[1] <= tag3_index;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // SWAP AND COPY
  logic swap;

  assign swap = east_run && (east_word == '0) && (east_bf == '0) && swap_pending
                && (copy_state == COPY_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_active <= 1'b0;
      swap_pending <= 1'b0;
      copy_state <= COPY_IDLE;
      copy_window <= '0;
      copy_next <= '0;
    end else begin
      if (swap_req && !swap_pending) begin
        swap_pending <= 1'b1;
      end
      if (copy_read) begin
        copy_next <= copy_next + 6'd1;
      end
      case (copy_state)
        COPY_IDLE: begin
          if (swap) begin
            map_active <= !map_active;
            copy_state <= COPY_FIXED;
            copy_window <= '0;
          end
        end
        COPY_FIXED: begin
          // A stop ends the fixed reads, so the copy goes on with extra reads of every entry and
          // never waits for a restart. Entries already copied by fixed reads get the same value again.
          if (!east_run) begin
            copy_state <= COPY_REST;
            copy_next <= '0;
          end else begin
            copy_window <= copy_window + 5'd1;
            if (copy_window == 5'd31) begin
              copy_state <= COPY_REST;
              copy_next <= 6'(N_CONTAINERS);
            end
          end
        end
        default: begin
          if (copy_next[5] && (occupancy == '0)) begin
            copy_state <= COPY_IDLE;
            swap_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      map_ack <= 1'b0;
      map_rdata <= '0;
    end else begin
      map_ack <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_skip) begin
            map_ack <= 1'b1;
            map_rdata <= '0;
            access_state <= ACCESS_DONE;
          end else if (access_start && map_we) begin
            map_ack <= 1'b1;
            access_state <= ACCESS_DONE;
          end else if (access_start) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (tag3_access) begin
            map_ack <= 1'b1;
            map_rdata <= mbist_active ? '0 : mem_rdata[16:0];
            access_state <= ACCESS_DONE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

endmodule
