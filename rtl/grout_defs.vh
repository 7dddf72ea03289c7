// ============================================================================
// grout_defs.vh : shared sizing defines
// ============================================================================

`ifndef GROUT_DEFS_VH
`define GROUT_DEFS_VH

// Release contexts, 8 to 32 accepted
`define GROUT_RELEASE_CONTEXTS 32

`endif
