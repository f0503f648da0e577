// Container map of one port: fixed target reads, register access, swap and half copy.
module ldc_hitless
  import ldc_pkg::*;
#(
  parameter int N_CONTAINERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_shift,       // also the clock gates' test enable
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
    COPY_RELOAD,    // entries 0 to N_CONTAINERS-1 of the active half are read into the held entries
    COPY_REST       // every entry of the active half is copied to the shadow half
  } copy_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_DONE     // map_req is still high in the cycle after the acknowledge
  } access_state_t;

  // FIXED SLOT DECODE
  // The entry of container k is taken four cycles before its pointer stage 0, where the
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

  // RELOAD ORDER
  // A swap reload starts with the first container whose fixed slot follows the swap cycle, so that
  // every container from there on forms its target from the new half in the first frame, as a read
  // of the map at its fixed slot would.
  function automatic int reload_first(input int containers);
    for (int k = 0; k < containers; k++) begin
      if (first_word(containers, k) - 6 > 0) begin
        return k;
      end
    end
    return 0;
  endfunction

  localparam int RELOAD_FIRST = reload_first(N_CONTAINERS);

  // RELOAD MARGIN
  // Cycles that the tightest held entry has to spare at a swap, counted from the swap cycle. The entry
  // in place p of the reload order is read in cycle p + 1 and holds the new word from cycle p + 5. Its
  // container forms the first target after the swap three cycles after its fixed slot. At -1 the
  // entry is still in the map capture register in that cycle.
  function automatic int reload_margin(input int containers);
    int margin;
    int slot;
    int ready;
    margin = WORDS_PER_FRAME;
    for (int k = 0; k < containers; k++) begin
      slot = first_word(containers, k) - 6;
      if (slot <= 0) begin
        slot += WORDS_PER_FRAME;
      end
      ready = (k - reload_first(containers) + containers) % containers + 5;
      if (slot + 3 - ready < margin) begin
        margin = slot + 3 - ready;
      end
    end
    return margin;
  endfunction

  localparam int RELOAD_MARGIN = reload_margin(N_CONTAINERS);   // 0 at 12 containers, -1 at 16

  if (RELOAD_MARGIN < -1) begin : g_reload_late
    $fatal(1, "a reloaded held entry reaches the map capture register after its target is formed");
  end

  // ACCESS SELECT
  // The map is read only for the reloads, the copy and register reads. The fixed slots take the
  // held entries.
  copy_state_t   copy_state;
  access_state_t access_state;
  logic          copy_after;     // the reload belongs to a swap, so the copy follows
  logic [5:0]    copy_next;
  logic [4:0]    reload_next;
  logic [4:0]    reload_index;
  logic [1:0]    fifo_count;
  logic [16:0]   fifo_data [2];
  logic [4:0]    fifo_index [2];
  logic          tag1_copy;
  logic          tag2_copy;
  logic          tag3_copy;
  logic          tag1_reload;
  logic          tag2_reload;
  logic          tag3_reload;
  logic          tag1_access;
  logic          tag2_access;
  logic          tag3_access;
  logic [4:0]    tag1_index;
  logic [4:0]    tag2_index;
  logic [4:0]    tag3_index;
  logic [2:0]    occupancy;
  logic          copy_write;
  logic          copy_read;
  logic          reload_read;
  logic          reload_done;
  logic          access_start;
  logic          access_skip;    // MBIST owns the macro
  logic          mem_wdata_load;
  logic          mem_wdata_clk;

  assign occupancy = 3'(fifo_count) + 3'(tag1_copy) + 3'(tag2_copy) + 3'(tag3_copy);
  assign copy_write = (copy_state == COPY_REST) && (fifo_count != '0);
  assign copy_read = (copy_state == COPY_REST) && (fifo_count == '0) && (occupancy <= 3'd1) && !copy_next[5];
  assign reload_read = (copy_state == COPY_RELOAD) && (reload_next < 5'(N_CONTAINERS));
  assign reload_index = (reload_next < 5'(N_CONTAINERS - RELOAD_FIRST)) ? reload_next + 5'(RELOAD_FIRST)
                                                                          : reload_next - 5'(N_CONTAINERS - RELOAD_FIRST);
  assign reload_done = (copy_state == COPY_RELOAD) && !reload_read && !tag1_reload && !tag2_reload
                       && !tag3_reload;
  assign access_skip = (access_state == ACCESS_IDLE) && map_req && mbist_active;
  assign access_start = (copy_state == COPY_IDLE) && (access_state == ACCESS_IDLE) && map_req
                        && !mbist_active && !(map_we && swap_pending);
  assign mem_wdata_load = copy_write || access_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      tag1_copy <= 1'b0;
      tag1_reload <= 1'b0;
      tag1_access <= 1'b0;
      tag1_index <= '0;
    end else begin
      mem_en <= copy_write || copy_read || reload_read || access_start;
      mem_we <= copy_write || (access_start && map_we);
      tag1_copy <= copy_read;
      tag1_reload <= reload_read;
      tag1_access <= access_start && !map_we;
      if (copy_write) begin
        mem_addr <= {!map_active, fifo_index[0]};
      end else if (copy_read) begin
        mem_addr <= {map_active, copy_next[4:0]};
        tag1_index <= copy_next[4:0];
      end else if (reload_read) begin
        mem_addr <= {map_active, reload_index};
        tag1_index <= reload_index;
      end else if (access_start) begin
        mem_addr <= map_addr;
      end
    end
  end

  ldc_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(mem_wdata_load),
    .test_enable(scan_shift),
    .gclk(mem_wdata_clk)
  );

  always_ff @(posedge mem_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= copy_write ? fifo_data[0] : map_wdata;
    end
  end

  // READ TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2_copy <= 1'b0;
      tag3_copy <= 1'b0;
      tag2_reload <= 1'b0;
      tag3_reload <= 1'b0;
      tag2_access <= 1'b0;
      tag3_access <= 1'b0;
      tag2_index <= '0;
      tag3_index <= '0;
    end else begin
      tag2_copy <= tag1_copy;
      tag3_copy <= tag2_copy;
      tag2_reload <= tag1_reload;
      tag3_reload <= tag2_reload;
      tag2_access <= tag1_access;
      tag3_access <= tag2_access;
      tag2_index <= tag1_index;
      tag3_index <= tag2_index;
    end
  end

  // HELD ENTRIES
  // Entries 0 to N_CONTAINERS-1 of the active half, written through with the map and reloaded after a
  // core reset and at a swap. MBIST start clears them, so every container stays closed until the map
  // is written again. A reload that MBIST overtakes loads zero, since its reads no longer reach the map.
  logic [16:0] held [N_CONTAINERS];
  logic        write_through;

  assign write_through = mem_en && mem_we && !mbist_block && (mem_addr[5] == map_active)
                         && (mem_addr[4:0] < 5'(N_CONTAINERS));

  for (genvar k = 0; k < N_CONTAINERS; k++) begin : g_held
    logic        reload;
    logic        write;
    logic        entry_clk;
    logic [16:0] entry;

    assign reload = tag3_reload && (tag3_index == 5'(k));
    assign write = write_through && (mem_addr[4:0] == 5'(k));

    ldc_clock_gate u_gate (
      .clk(clk),
      .enable(mbist_clear || reload || write),
      .test_enable(scan_shift),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (mbist_clear || mbist_block) begin
        entry <= '0;
      end else begin
        entry <= reload ? mem_rdata : mem_wdata;
      end
    end

    assign held[k] = entry;
  end

  // TARGET
  logic               fixed_d1;
  logic               fixed_d2;
  logic               fixed_d3;
  logic [3:0]         fixed_index_d1;
  logic [3:0]         fixed_index_d2;
  logic [3:0]         fixed_index_d3;
  logic [16:0]        fixed_held;
  logic [16:0]        fixed_entry;
  logic signed [16:0] target_sum;
  logic               target_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed_d1 <= 1'b0;
      fixed_d2 <= 1'b0;
      fixed_d3 <= 1'b0;
      fixed_index_d1 <= '0;
      fixed_index_d2 <= '0;
      fixed_index_d3 <= '0;
    end else begin
      fixed_d1 <= fixed;
      fixed_d2 <= fixed_d1;
      fixed_d3 <= fixed_d2;
      fixed_index_d1 <= fixed_container;
      fixed_index_d2 <= fixed_index_d1;
      fixed_index_d3 <= fixed_index_d2;
    end
  end

  // The guard compares as an integer: a cast of the count to the index's width would read 16 as 0.
  assign fixed_held = (int'(fixed_index_d3) < N_CONTAINERS) ? held[fixed_index_d3] : '0;

  // Where a swap reload returns an entry in the cycle in which its container forms the target
  // (container 3 at 16 containers), the target takes the word that the held entry loads at the same
  // edge, or that container would use the old half for one frame. At 12 containers no entry is that
  // late, and the target takes the held entry alone.
  if (RELOAD_MARGIN < 0) begin : g_reload_forward
    logic forward;

    assign forward = tag3_reload && (tag3_index == 5'(fixed_index_d3));
    assign fixed_entry = !forward ? fixed_held : (mbist_clear || mbist_block) ? '0 : mem_rdata;
  end else begin : g_held_target
    assign fixed_entry = fixed_held;
  end

  assign target_sum = 17'(signed'(comp)) + 17'(signed'(fixed_entry[15:0]));

  ldc_clock_gate u_target_gate (
    .clk(clk),
    .enable(fixed_d3),
    .test_enable(scan_shift),
    .gclk(target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 12'(DELAY_MIN);
      target_enable <= 1'b0;
    end else begin
      target_enable <= fixed_entry[16];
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
  logic slot0_load;
  logic slot1_load;
  logic slot0_clk;
  logic slot1_clk;

  assign slot0_load = copy_write || (tag3_copy && !fifo_count[0]);
  assign slot1_load = tag3_copy && (copy_write ? (fifo_count != 2'd1) : fifo_count[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      case ({tag3_copy, copy_write})
        2'b10: fifo_count <= fifo_count + 2'd1;
        2'b01: fifo_count <= fifo_count - 2'd1;
        default: begin
        end
      endcase
    end
  end

  ldc_clock_gate u_slot0_gate (
    .clk(clk),
    .enable(slot0_load),
    .test_enable(scan_shift),
    .gclk(slot0_clk)
  );

  always_ff @(posedge slot0_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data[0] <= '0;
      fifo_index[0] <= '0;
    end else if (copy_write && !(tag3_copy && (fifo_count == 2'd1))) begin
      fifo_data[0] <= fifo_data[1];
      fifo_index[0] <= fifo_index[1];
    end else begin
      fifo_data[0] <= mem_rdata;
      fifo_index[0] <= tag3_index;
    end
  end

  ldc_clock_gate u_slot1_gate (
    .clk(clk),
    .enable(slot1_load),
    .test_enable(scan_shift),
    .gclk(slot1_clk)
  );

  always_ff @(posedge slot1_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data[1] <= '0;
      fifo_index[1] <= '0;
    end else begin
      fifo_data[1] <= mem_rdata;
      fifo_index[1] <= tag3_index;
    end
  end

  // SWAP, RELOAD AND COPY
  // A core reset starts the reload, since the map keeps its contents over it. At a swap the held
  // entries are reloaded from the new active half ahead of the copy.
  logic swap;

  assign swap = east_run && (east_word == '0) && (east_bf == '0) && swap_pending && (copy_state == COPY_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_active <= 1'b0;
      swap_pending <= 1'b0;
      copy_state <= COPY_RELOAD;
      copy_after <= 1'b0;
      copy_next <= '0;
      reload_next <= '0;
    end else begin
      if (swap_req && !swap_pending) begin
        swap_pending <= 1'b1;
      end
      if (copy_read) begin
        copy_next <= copy_next + 6'd1;
      end
      if (reload_read) begin
        reload_next <= reload_next + 5'd1;
      end
      case (copy_state)
        COPY_IDLE: begin
          if (swap) begin
            map_active <= !map_active;
            copy_state <= COPY_RELOAD;
            copy_after <= 1'b1;
            reload_next <= '0;
          end
        end
        COPY_RELOAD: begin
          if (reload_done) begin
            copy_state <= copy_after ? COPY_REST : COPY_IDLE;
            copy_next <= '0;
          end
        end
        default: begin
          if (copy_next[5] && (occupancy == '0)) begin
            copy_state <= COPY_IDLE;
            copy_after <= 1'b0;
            swap_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // REGISTER ACCESS
  logic read_load;
  logic read_clk;

  assign read_load = access_skip || ((access_state == ACCESS_READ) && tag3_access);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      map_ack <= 1'b0;
    end else begin
      map_ack <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_skip) begin
            map_ack <= 1'b1;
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
            access_state <= ACCESS_DONE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  ldc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_shift),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rdata <= '0;
    end else begin
      map_rdata <= (access_skip || mbist_active) ? 17'd0 : mem_rdata;
    end
  end

  // HELD ENTRY CHECK
  // A model of the map's functional contents. From N_CONTAINERS + 8 cycles after a core reset or a
  // swap (20 at 12 containers, 24 at 16), every held entry must equal its word of the active half,
  // unless MBIST has written the map since that word was last written by a register access. The
  // reload's last entry is ready five cycles before that at every count. A target formed during a
  // swap reload must come from the new half too, unless its fixed slot came before the swap.
`ifndef SYNTHESIS
  localparam int SETTLE_CYCLES = N_CONTAINERS + 8;

  logic [16:0] model_word [64];
  logic [63:0] model_known = '0;
  logic [4:0]  settle;

  always @(posedge clk) begin
    if (bist_en || mbist_clear) begin
      model_known <= '0;
    end else if (rst_n && mem_en && mem_we && !mbist_block && !scan_shift) begin
      model_word[mem_addr] <= mem_wdata;
      model_known[mem_addr] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (swap) begin
      settle <= '0;
    end else if (settle != 5'(SETTLE_CYCLES)) begin
      settle <= settle + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (settle == 5'(SETTLE_CYCLES))) begin
      for (int k = 0; k < N_CONTAINERS; k++) begin
        if (model_known[{map_active, 5'(k)}] && (held[k] !== model_word[{map_active, 5'(k)}])) begin
          $error("map %m: held entry %0d is %h, the active half holds %h", k, held[k],
                 model_word[{map_active, 5'(k)}]);
        end
      end
    end
  end

  logic [2:0] swap_age;   // cycles since the last swap, up to 7

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_age <= 3'd7;
    end else if (swap) begin
      swap_age <= '0;
    end else if (swap_age != 3'd7) begin
      swap_age <= swap_age + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && fixed_d3 && (copy_state == COPY_RELOAD) && copy_after && (swap_age >= 3'd3)
        && model_known[{map_active, 1'b0, fixed_index_d3}]
        && (fixed_entry !== model_word[{map_active, 1'b0, fixed_index_d3}])) begin
      $error("map %m: container %0d formed its target from %h during the reload, the new half holds %h",
             fixed_index_d3, fixed_entry, model_word[{map_active, 1'b0, fixed_index_d3}]);
    end
  end
`endif

endmodule
