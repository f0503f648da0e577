`timescale 1ns/1ps

// Directed testbench of one port's container map with its held entries.
module ldc_hitless_tb;
  import ldc_pkg::*;

  // CONTAINER COUNT
  // The count comes from the bench define LDC_CONTAINERS, as for the top-level bench, and all the
  // geometry below follows from it.
`ifdef LDC_CONTAINERS
  localparam int N = `LDC_CONTAINERS;
`else
  localparam int N = 12;   // lets elaboration reach the stop below
  $fatal(1, "LDC_CONTAINERS is not defined: give the container count, 12 to 16");
`endif
  if ((N < 12) || (N > 16)) begin : g_count_check
    $fatal(1, "LDC_CONTAINERS is %0d, the map holds 12 to 16 containers", N);
  end

  localparam int FRAME = WORDS_PER_FRAME;
  localparam int HYPERFRAME = CYCLES_PER_HYPERFRAME;

  // CLOCK
  real  half_period = 4.069;
  logic clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    forever #(half_period) clk = !clk;
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        mbist_active = 1'b0;
  logic        mbist_active_d1;
  logic        mbist_block;
  logic        east_run;
  logic [4:0]  east_word;
  logic [7:0]  east_bf;
  logic [15:0] comp = 16'd150;
  logic        map_req = 1'b0;
  logic        map_we = 1'b0;
  logic [5:0]  map_addr = '0;
  logic [16:0] map_wdata = '0;
  logic        map_ack;
  logic [16:0] map_rdata;
  logic        swap_req = 1'b0;
  logic        map_active;
  logic        swap_pending;
  logic [11:0] target;
  logic        target_enable;
  logic        mbist_clear = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [5:0]  bist_addr = '0;
  logic        bist_write_bit = 1'b0;
  logic        bist_read_bit = 1'b0;
  logic        map_fail;
  logic [5:0]  map_fail_addr;

  ldc_hitless #(
    .N_CONTAINERS(N)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_shift(1'b0),
    .mbist_active(mbist_active),
    .mbist_block(mbist_block),
    .east_run(east_run),
    .east_word(east_word),
    .east_bf(east_bf),
    .comp(comp),
    .map_req(map_req),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_ack(map_ack),
    .map_rdata(map_rdata),
    .swap_req(swap_req),
    .map_active(map_active),
    .swap_pending(swap_pending),
    .target(target),
    .target_enable(target_enable),
    .mbist_clear(mbist_clear),
    .bist_en(bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_write_bit(bist_write_bit),
    .bist_read_bit(bist_read_bit),
    .map_fail(map_fail),
    .map_fail_addr(map_fail_addr)
  );

  // The functional enables stay off for one cycle after mbist_active falls, as in the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_active_d1 <= 1'b0;
    end else begin
      mbist_active_d1 <= mbist_active;
    end
  end

  assign mbist_block = mbist_active || mbist_active_d1;

  // EAST TIMING
  // Word 0 of basic frame 0 comes in the first cycle after the start, and a stop clears every counter.
  bit east_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_run <= 1'b0;
      east_word <= '0;
      east_bf <= '0;
    end else if (!east_on) begin
      east_run <= 1'b0;
      east_word <= '0;
      east_bf <= '0;
    end else if (!east_run) begin
      east_run <= 1'b1;
    end else begin
      east_word <= east_word + 5'd1;
      if (east_word == 5'd31) begin
        east_bf <= east_bf + 8'd1;
      end
    end
  end

  // COMPENSATION
  // COMP moves every 45 cycles, so every target must add the COMP of the cycle before its stage 0.
  logic [15:0] comp_values [5] = '{16'd150, -16'sd40, 16'd900, 16'd3500, 16'd12};

  always @(posedge clk) begin
    if (cycle % 45 == 44) begin
      comp <= comp_values[(cycle / 45) % 5];
    end
  end

  function automatic int slot_word(input int k);
    return (first_word(N, k) - 6 + FRAME) % FRAME;
  endfunction

  function automatic logic [11:0] target_of(input logic [15:0] offset_comp, input logic [16:0] entry);
    int sum;
    sum = int'(signed'(offset_comp)) + int'(signed'(entry[15:0]));
    if (sum < DELAY_MIN) begin
      return 12'(DELAY_MIN);
    end else if (sum > DELAY_MAX) begin
      return 12'(DELAY_MAX);
    end
    return 12'(sum);
  endfunction

  // REFERENCE MODEL
  // The map as the register port and the swaps leave it, read for each container at its fixed slot.
  // After MBIST start every container reads as closed until its entry of the active half is written.
  string       test_name = "none";
  longint      cycle = 0;
  int          errors = 0;
  logic [16:0] model_word [64];
  bit          model_known [64];
  bit          closed [N];
  bit          model_active = 1'b0;
  bit          model_pending = 1'b0;
  bit          copy_busy = 1'b0;
  longint      swap_cycle = -1;
  int          swap_count = 0;
  longint      reset_cycle = -1;
  longint      east_start_cycle = -1;
  logic [15:0] comp_history [8];
  int          checked = 0;
  int          unchecked = 0;
  int          window_writes = 0;
  int          window_new = 0;
  int          closed_checks = 0;
  int          reads_compared = 0;

  // A write that lands in the two cycles after a fixed slot may reach that slot's target or not, since
  // the held entry is read three cycles after the slot. Both values are taken there.
  typedef struct {
    int          k;
    longint      slot;
    bit          known;
    logic [16:0] entry;
    bit          has_alternative;
    bit          alternative_known;
    logic [16:0] alternative;
  } slot_t;

  typedef struct {
    longint      at;
    int          k;
    logic [16:0] entry;
    string       what;
  } expect_t;

  slot_t   slots [$];
  expect_t expects [$];
  int      expects_done = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, message);
  endtask

  function automatic void entry_view(input int k, output bit known, output logic [16:0] entry);
    if (closed[k]) begin
      known = 1'b1;
      entry = '0;
    end else begin
      known = model_known[{model_active, 5'(k)}];
      entry = model_word[{model_active, 5'(k)}];
    end
  endfunction

  // A change of the entry of container k in this cycle, for the slots of the two cycles before
  function automatic void entry_changed(input int k);
    foreach (slots[index]) begin
      if ((slots[index].k == k) && (cycle - slots[index].slot <= 2) && (cycle > slots[index].slot)) begin
        slots[index].has_alternative = 1'b1;
        entry_view(k, slots[index].alternative_known, slots[index].alternative);
        window_writes++;
      end
    end
  endfunction

  task automatic check_target(input int k, input longint slot, input bit known, input logic [16:0] entry,
                              input bit has_alternative, input bit alternative_known,
                              input logic [16:0] alternative);
    logic [11:0] expected;
    logic [11:0] expected_alternative;
    logic [15:0] offset_comp;
    bit          match;

    offset_comp = comp_history[(cycle - 1) % 8];
    if (!known || (has_alternative && !alternative_known)) begin
      unchecked++;
      return;
    end
    expected = target_of(offset_comp, entry);
    match = (target === expected) && (target_enable === entry[16]);
    if (has_alternative && !match) begin
      expected_alternative = target_of(offset_comp, alternative);
      match = (target === expected_alternative) && (target_enable === alternative[16]);
      window_new += int'(match);
    end
    checked++;
    if (!entry[16] && !target_enable) begin
      closed_checks++;
    end
    if (!match) begin
      fail($sformatf("container %0d formed target %0d enable %b, the map read at its fixed slot (cycle %0d) gives %0d enable %b",
                     k, target, target_enable, slot, expected, entry[16]));
    end
  endtask

  always @(negedge clk) begin
    bit          write_lands;
    bit          known;
    logic [16:0] entry;
    slot_t       slot;

    cycle++;
    comp_history[cycle % 8] = comp;

    if (!rst_n) begin
      model_active = 1'b0;
      model_pending = 1'b0;
      copy_busy = 1'b0;
      reset_cycle = cycle;
      slots.delete();
      foreach (closed[k]) begin
        closed[k] = 1'b0;
      end
    end else begin
      // Targets due in this cycle, the stage 0 four cycles after their fixed slot
      while ((slots.size() > 0) && (slots[0].slot + 4 == cycle)) begin
        slot = slots.pop_front();
        check_target(slot.k, slot.slot, slot.known, slot.entry, slot.has_alternative, slot.alternative_known,
                     slot.alternative);
      end
      for (int index = expects.size() - 1; index >= 0; index--) begin
        if (expects[index].at == cycle) begin
          if ((target !== target_of(comp_history[(cycle - 1) % 8], expects[index].entry))
              || (target_enable !== expects[index].entry[16])) begin
            fail($sformatf("%s: container %0d formed target %0d enable %b, expected %0d enable %b",
                           expects[index].what, expects[index].k, target, target_enable,
                           target_of(comp_history[(cycle - 1) % 8], expects[index].entry),
                           expects[index].entry[16]));
          end
          expects_done++;
          expects.delete(index);
        end
      end

      // Outputs against the model
      if (map_active !== model_active) begin
        fail($sformatf("map_active is %b, expected %b", map_active, model_active));
        model_active = map_active;
      end
      if (copy_busy && (swap_pending === 1'b0)) begin
        if (cycle - swap_cycle > 4 * FRAME) begin
          fail($sformatf("swap_pending cleared %0d cycles after the swap", cycle - swap_cycle));
        end
        for (int index = 0; index < 32; index++) begin
          model_word[{!model_active, 5'(index)}] = model_word[{model_active, 5'(index)}];
          model_known[{!model_active, 5'(index)}] = model_known[{model_active, 5'(index)}];
        end
        copy_busy = 1'b0;
        model_pending = 1'b0;
      end else if (copy_busy && (cycle - swap_cycle > 4 * FRAME)) begin
        fail("swap_pending still set four basic frames after the swap");
        copy_busy = 1'b0;
      end
      if (swap_pending !== model_pending) begin
        fail($sformatf("swap_pending is %b, expected %b", swap_pending, model_pending));
      end

      // Register accesses
      if (map_ack && !map_we) begin
        if (mbist_active) begin
          if (map_rdata !== '0) begin
            fail($sformatf("map read of entry %0d during MBIST gave %h", map_addr, map_rdata));
          end
        end else if (model_known[map_addr]) begin
          reads_compared++;
          if (map_rdata !== model_word[map_addr]) begin
            fail($sformatf("map read of entry %0d gave %h, the map holds %h", map_addr, map_rdata,
                           model_word[map_addr]));
          end
        end
      end
      write_lands = map_ack && map_we && !mbist_block;
      if (write_lands) begin
        model_word[map_addr] = map_wdata;
        model_known[map_addr] = 1'b1;
        if ((map_addr[5] == model_active) && (map_addr[4:0] < 5'(N))) begin
          closed[map_addr[4:0]] = 1'b0;
          entry_changed(int'(map_addr[4:0]));
        end
      end
      if (mbist_clear) begin
        foreach (model_known[address]) begin
          model_known[address] = 1'b0;
        end
        foreach (closed[k]) begin
          closed[k] = 1'b1;
          entry_changed(k);
        end
      end

      // Fixed slot of this cycle
      if (east_run) begin
        for (int k = 0; k < N; k++) begin
          if (east_word == 5'(slot_word(k))) begin
            entry_view(k, known, entry);
            slots.push_back('{k: k, slot: cycle, known: known, entry: entry, has_alternative: 1'b0,
                              alternative_known: 1'b0, alternative: '0});
          end
        end
      end
      if (east_run && (east_word == '0) && (east_bf == '0) && east_start_cycle < 0) begin
        east_start_cycle = cycle;
      end

      // Swap at the end of this cycle
      if (east_run && (east_word == '0) && (east_bf == '0) && model_pending && !copy_busy) begin
        model_active = !model_active;
        copy_busy = 1'b1;
        swap_cycle = cycle;
        swap_count++;
        foreach (closed[k]) begin
          closed[k] = 1'b0;
        end
      end
      if (swap_req && !model_pending) begin
        model_pending = 1'b1;
      end
    end
  end

  // BENCH STEPS
  // Every input changes just after a rising edge, so the model sees each cycle's inputs at the falling edge.
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n <= 1'b0;
    step(3);
    rst_n <= 1'b1;
    step(40);
  endtask

  task automatic map_access(input bit write, input logic [5:0] address, input logic [16:0] data,
                            output logic [16:0] read_data, output longint ack_cycle);
    longint start;

    @(posedge clk);
    map_req <= 1'b1;
    map_we <= write;
    map_addr <= address;
    map_wdata <= data;
    start = cycle + 1;
    do begin
      @(posedge clk);
      if (cycle - start > 4 * FRAME + 40) begin
        fail($sformatf("map access to entry %0d not acknowledged after %0d cycles", address, cycle - start));
        break;
      end
    end while (map_ack !== 1'b1);
    read_data = map_rdata;
    ack_cycle = cycle;
    map_req <= 1'b0;
    map_we <= 1'b0;
  endtask

  task automatic map_write(input logic [5:0] address, input logic [16:0] data);
    logic [16:0] unused;
    longint      ack_cycle;
    map_access(1'b1, address, data, unused, ack_cycle);
  endtask

  task automatic map_read(input logic [5:0] address, output logic [16:0] data);
    longint ack_cycle;
    map_access(1'b0, address, '0, data, ack_cycle);
  endtask

  // Both halves differ in every entry, each holds one closed container and one clamped target.
  function automatic logic [16:0] first_value(input int half, input int index);
    logic [15:0] offset;
    bit          enable;

    if (half == 0) begin
      offset = 16'(200 + 37 * index);
      enable = (index != 7);
      if (index == 11) offset = -16'sd1000;
    end else begin
      offset = 16'(1000 + 53 * index);
      enable = (index != 4);
      if (index == 10) offset = 16'sd5000;
    end
    return {enable, offset};
  endfunction

  task automatic write_halves();
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 32; index++) begin
        map_write(6'({half[0], 5'(index)}), first_value(half, index));
      end
    end
  endtask

  task automatic east_start();
    @(posedge clk);
    east_on <= 1'b1;
    east_start_cycle = -1;
    wait (east_start_cycle >= 0);
  endtask

  task automatic east_stop();
    @(posedge clk);
    east_on <= 1'b0;
    step(2);
  endtask

  task automatic pulse_swap();
    @(posedge clk);
    swap_req <= 1'b1;
    @(posedge clk);
    swap_req <= 1'b0;
  endtask

  task automatic wait_swap_done();
    wait (!model_pending);
    step(2);
  endtask

  function automatic longint next_hyperframe(input longint after);
    return after + HYPERFRAME - ((after - east_start_cycle) % HYPERFRAME);
  endfunction

  function automatic longint next_frame(input longint after);
    return after + FRAME - ((after - east_start_cycle) % FRAME);
  endfunction

  // The containers' targets of one basic frame, from the entries given, checked at their stage 0
  task automatic expect_frame(input longint frame_start, input logic [16:0] entries [N], input int first,
                              input string what);
    for (int k = first; k < N; k++) begin
      expects.push_back('{at: frame_start + first_word(N, k) - 2, k: k, entry: entries[k], what: what});
    end
  endtask

  function automatic void half_entries(input int half, output logic [16:0] entries [N]);
    for (int k = 0; k < N; k++) begin
      entries[k] = model_word[{half[0], 5'(k)}];
    end
  endfunction

  task automatic mbist_sequence();
    logic [16:0] data;

    @(posedge clk);
    mbist_active <= 1'b1;
    mbist_clear <= 1'b1;
    @(posedge clk);
    mbist_clear <= 1'b0;
    bist_en <= 1'b1;
    step(2);
    for (int address = 0; address < 64; address++) begin
      @(posedge clk);
      bist_write <= 1'b1;
      bist_addr <= 6'(address);
      bist_write_bit <= 1'b1;
    end
    @(posedge clk);
    bist_write <= 1'b0;
    for (int address = 0; address < 64; address++) begin
      @(posedge clk);
      bist_read <= 1'b1;
      bist_addr <= 6'(address);
      bist_read_bit <= 1'b1;
    end
    @(posedge clk);
    bist_read <= 1'b0;
    step(4);
    if (map_fail !== 1'b0) begin
      fail($sformatf("MBIST of the map failed at entry %0d", map_fail_addr));
    end

    // Register accesses while MBIST owns the map: a read gives 0 and a write is dropped
    map_read(6'd5, data);
    map_write(6'(N - 1), {1'b1, 16'd900});
    step(2);
    bist_en <= 1'b0;
    @(posedge clk);
    mbist_active <= 1'b0;
    step(3);
  endtask

  // CASES
  task automatic case_reset_write();
    logic [16:0] data;
    logic [16:0] entries [N];
    longint      request_cycle;
    longint      ack_cycle;
    logic [16:0] value;

    power_up();
    write_halves();
    east_start();
    step(3 * FRAME);

    // Half 1 is active when the reset comes, and half 0 must be active after it.
    pulse_swap();
    wait_swap_done();
    step(2 * FRAME);
    east_stop();

    @(posedge clk);
    rst_n <= 1'b0;
    step(2);
    value = {1'b1, 16'd1717};
    rst_n <= 1'b1;
    map_req <= 1'b1;
    map_we <= 1'b1;
    map_addr <= 6'd2;
    map_wdata <= value;
    request_cycle = cycle + 1;
    do begin
      @(posedge clk);
    end while ((map_ack !== 1'b1) && (cycle - request_cycle < 200));
    ack_cycle = cycle;
    map_req <= 1'b0;
    map_we <= 1'b0;
    $display("reset_write: map write requested in cycle %0d after the reset, acknowledged %0d cycles later",
             request_cycle - reset_cycle, ack_cycle - request_cycle);
    if (map_ack !== 1'b1) begin
      fail("the map write after the core reset was never acknowledged");
    end else if (ack_cycle - request_cycle <= N + 3) begin
      fail($sformatf("the map write was acknowledged %0d cycles after the core reset, before the reload of %0d entries",
                     ack_cycle - request_cycle, N));
    end
    map_read(6'd2, data);
    if (data !== value) begin
      fail($sformatf("entry 2 reads %h after the write behind the reload, expected %h", data, value));
    end

    east_start();
    half_entries(0, entries);
    expect_frame(east_start_cycle + FRAME, entries, 0, "first frame after the reset");
    step(4 * FRAME);
  endtask

  task automatic case_stopped_swap();
    logic [16:0] entries [N];

    power_up();
    write_halves();
    east_start();
    step(2 * FRAME + 13);
    east_stop();

    pulse_swap();
    step(50);
    if ((swap_pending !== 1'b1) || (map_active !== 1'b0)) begin
      fail("the swap requested while the east timing is stopped did not wait for the start");
    end

    east_start();
    if (swap_cycle != east_start_cycle) begin
      fail($sformatf("the swap came in cycle %0d, the east timing started in cycle %0d", swap_cycle, east_start_cycle));
    end
    half_entries(1, entries);
    expect_frame(east_start_cycle + FRAME, entries, 0, "first open frame after the stopped swap");
    expect_frame(east_start_cycle + 2 * FRAME, entries, 0, "second open frame after the stopped swap");
    wait_swap_done();
    step(3 * FRAME);
  endtask

  // Containers whose fixed slot follows the swap cycle take the new half in the first frame.
  task automatic expect_swap(input int new_half, input longint swap_at, input string when);
    logic [16:0] old_entries [N];
    logic [16:0] new_entries [N];
    logic [16:0] entries [N];

    half_entries(1 - new_half, old_entries);
    half_entries(new_half, new_entries);
    for (int k = 0; k < N; k++) begin
      entries[k] = (first_word(N, k) - 6 > 0) ? new_entries[k] : old_entries[k];
    end
    expect_frame(swap_at, entries, 0, {"first frame after the swap ", when});
    expect_frame(swap_at + FRAME, new_entries, 0, {"second frame after the swap ", when});
    wait (swap_count > 0 && swap_cycle >= swap_at);
    if (swap_cycle != swap_at) begin
      fail($sformatf("the swap %s came in cycle %0d, the hyperframe started in cycle %0d", when, swap_cycle, swap_at));
    end
    wait_swap_done();
  endtask

  task automatic case_running_swap();
    power_up();
    write_halves();
    east_start();
    step(20 * FRAME + 5);

    // A request in the middle of the hyperframe
    pulse_swap();
    expect_swap(1, next_hyperframe(cycle), "requested in frame 20");
    step(2 * FRAME);

    // A request in the last cycle before the hyperframe start
    wait ((east_bf == 8'd255) && (east_word == 5'd30));
    @(posedge clk);
    swap_req <= 1'b1;
    @(posedge clk);
    swap_req <= 1'b0;
    expect_swap(0, next_hyperframe(cycle), "requested in the last word");
    step(3 * FRAME);
  endtask

  task automatic case_write_through();
    longint      ack_cycle;
    logic [16:0] unused;
    logic [16:0] value;
    longint      slot;
    int          k;

    // The held entries take the map from the reload after a core reset, not from the writes.
    power_up();
    write_halves();
    @(posedge clk);
    rst_n <= 1'b0;
    step(2);
    rst_n <= 1'b1;
    step(2 * N);
    east_start();
    step(2 * FRAME);

    // The landing cycle moves by one word of the frame against every fixed slot.
    for (int index = 0; index < 96; index++) begin
      k = (index * 5) % N;
      value = {(index % 4) != 3, 16'(300 + 17 * index)};
      step(index % 9);
      map_access(1'b1, {model_active, 5'(k)}, value, unused, ack_cycle);
      slot = ack_cycle;
      while ((slot - east_start_cycle) % FRAME != slot_word(k)) begin
        slot++;
      end
      expects.push_back('{at: slot + 4, k: k, entry: value, what: "next target after the write"});

      // The shadow half and the entries past the containers leave the targets alone.
      if (index % 8 == 0) begin
        map_write({!model_active, 5'(k)}, {1'b1, 16'd3000});
        map_write({model_active, 5'(N + index % (32 - N))}, {1'b1, 16'd3100});
      end
    end
    step(3 * FRAME);
  endtask

  task automatic case_mbist_clear();
    logic [16:0] entries [N];

    power_up();
    write_halves();
    east_start();
    step(2 * FRAME);
    mbist_sequence();
    step(3 * FRAME);
    for (int k = 0; k < N; k++) begin
      entries[k] = '0;
    end
    expect_frame(next_frame(cycle), entries, 0, "closed after MBIST");
    step(2 * FRAME);

    // Entries written again open one by one, and the others stay closed.
    for (int k = 0; k < N / 2; k++) begin
      map_write({model_active, 5'(k)}, first_value(1, k + 1));
      step(FRAME);
    end
    step(2 * FRAME);
    for (int k = 0; k < N; k++) begin
      entries[k] = (k < N / 2) ? first_value(1, k + 1) : 17'd0;
    end
    expect_frame(next_frame(cycle), entries, 0, "closed after MBIST until written");
    step(3 * FRAME);
  endtask

  task automatic read_compare_halves(input string when);
    logic [16:0] low;
    logic [16:0] high;

    for (int index = 0; index < 32; index++) begin
      map_read(6'(index), low);
      map_read(6'(32 + index), high);
      if (low !== high) begin
        fail($sformatf("%s: entry %0d of half 0 reads %h, of half 1 %h", when, index, low, high));
      end
    end
  endtask

  task automatic case_copy();
    power_up();
    write_halves();
    east_start();
    step(FRAME);
    pulse_swap();
    wait_swap_done();
    read_compare_halves("copy after a running swap");

    // New contents in the shadow half, and the east timing stops during the copy
    for (int index = 0; index < 32; index++) begin
      map_write({!model_active, 5'(index)}, {index[0], 16'(2500 - 29 * index)});
    end
    pulse_swap();
    wait (copy_busy);
    step(20);
    east_stop();
    wait_swap_done();
    read_compare_halves("copy with the east timing stopped");
  endtask

  // MBIST start during the reload of a swap. The containers must stay closed as after any MBIST start.
  task automatic case_mbist_swap();
    logic [16:0] entries [N];

    power_up();
    write_halves();
    east_start();
    step(FRAME);
    pulse_swap();
    wait (copy_busy);
    step(2);
    mbist_sequence();
    step(FRAME);
    for (int k = 0; k < N; k++) begin
      entries[k] = '0;
    end
    expect_frame(next_frame(cycle), entries, 0, "closed after MBIST during the swap reload");
    step(4 * FRAME);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "reset_write": case_reset_write();
      "stopped_swap": case_stopped_swap();
      "running_swap": case_running_swap();
      "write_through": case_write_through();
      "mbist_clear": case_mbist_clear();
      "copy": case_copy();
      "mbist_swap": case_mbist_swap();
      default: fail("unknown test, give +test=NAME");
    endcase
    step(8);
    if (expects.size() != 0) begin
      fail($sformatf("%0d expected targets were never reached", expects.size()));
    end
    $display("directed %s at %0d containers: %0d targets checked against the map, %0d closed, %0d by the case, %0d left unchecked, %0d writes in the two cycles after a fixed slot (%0d taken), %0d map reads compared",
             test_name, N, checked, closed_checks, expects_done, unchecked, window_writes, window_new, reads_compared);
    if (checked == 0) begin
      fail("no target was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks in test %s", errors, test_name);
    end
    $finish;
  end

  initial begin
    #(3ms);
    fail("the case did not end in 3 ms");
    $display("BENCH FAIL %0d failed checks in test %s", errors, test_name);
    $finish;
  end

endmodule
