// Release 1.2: the constants that set the release. The revision is that of release 1.0.
package ldc_release_pkg;

  localparam logic [7:0] REVISION = 8'h00;        // low byte of LDC_ID
  localparam logic [3:0] IDCODE_VERSION = 4'h1;   // version field of IDCODE
  localparam bit LOCK_LOSS_CLEAR = 1'b0;          // a write to PORT_STATUS is ignored

endpackage
