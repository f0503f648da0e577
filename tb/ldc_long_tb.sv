// Long-counter bench of the link delay and ring calibration engine.
//
// The east BFN steps once in 150 east hyperframes (1.23 million cycles), so the east control words of
// BFN 256 and up, the carry from BFN[7:0] into BFN[11:8] and the wrap from BFN 4,095 to 0 lie hundreds
// of millions of cycles after the east timing starts, and no pin sets the count. This bench is the
// self-checking top-level bench (tb/ldc_tb.sv) taken whole, with the preload of a long counter defined:
// in its long_t14 run the east timing's HFN and BFN registers are preloaded twice by a deposit, to
// HFN 149 BFN 255 and to HFN 149 BFN 4,095, and the east control words of every port are checked against
// the interface's table through both carries and both HFN wraps. It reaches inside the design, so it runs
// on the RTL only.
`define LDC_EAST_PRELOAD(hfn, bfn) \
    begin \
      dut.u_east.east_hfn = 8'(hfn); \
      dut.u_east.east_bfn = 12'(bfn); \
    end

`include "tb/ldc_tb.sv"
