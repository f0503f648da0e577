// Shared constants of the link delay engine.
package ldc_pkg;

  // FRAME STRUCTURE
  localparam int WORDS_PER_FRAME = 32;
  localparam int FRAMES_PER_HYPERFRAME = 256;
  localparam int CYCLES_PER_HYPERFRAME = WORDS_PER_FRAME * FRAMES_PER_HYPERFRAME;
  localparam int HFN_MODULUS = 150;
  localparam int BFN_MODULUS = 4096;
  localparam int PAYLOAD_BITS = 480;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [15:0] EAST_K_WORD = 16'h50BC;

  // UNITS
  localparam int TU_PER_CYCLE = 1280;        // 20 UI of 64 tu
  localparam int TU_PER_STEP = 640;          // 1/64 sample
  localparam int LATENCY_CYCLES = 11;        // west pins to east pins at zero delay

  // DELAY RANGE IN STEPS
  localparam int DELAY_MIN = 64;
  localparam int DELAY_MAX = 4028;

  // BUFFER
  localparam int SAMPLE_INDEX_BITS = 10;
  localparam int POINTER_BITS = 16;          // 10 integer, 6 fraction
  localparam int TX_HISTORY = 8;
  localparam int DELTA_LIMIT = 8 * CYCLES_PER_HYPERFRAME;

  // MBIST
  localparam int BANK_ADDR_BITS = 9;
  localparam int MAP_ADDR_BITS = 6;

  function automatic int sample_width(input int containers);
    return (240 / containers) > 16 ? 16 : 240 / containers;
  endfunction

  function automatic int first_word(input int containers, input int k);
    return 2 + (2 * sample_width(containers) * k) / 16;
  endfunction

  function automatic int last_word(input int containers, input int k);
    return 2 + (2 * sample_width(containers) * k + 2 * sample_width(containers) - 1) / 16;
  endfunction

endpackage
