// ============================================================================
// waivers.vlt: lint waivers with reasons
// ============================================================================

`verilator_config
// scan_in is connected when the chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/lvd_engine.sv" -match "*scan_in*"
