// Release 2.0: the constants that set the release.
package ldc_release_pkg;

  localparam logic [23:0] ID_BASE = 24'h4C44_02;   // LDC_ID above the revision byte
  localparam logic [7:0] REVISION = 8'h00;         // low byte of LDC_ID
  localparam logic [3:0] IDCODE_VERSION = 4'h3;    // version field of IDCODE
  localparam bit LOCK_LOSS_CLEAR = 1'b1;           // a write to PORT_STATUS clears its lock_losses
  localparam logic [15:0] IDCODE_PART = 16'h4C44;  // part number field of IDCODE
  localparam int N_CONTAINERS = 12;                // antenna-carrier containers per port; ldc_top's default

endpackage
