# ==============================================================================
# abstract.tcl: engine abstract for the top floorplan
# ==============================================================================

source flow/engine/settings.tcl
set stage         [setting_from_env ENGINE_STAGE 3_place]
set checkpoint_db $out_dir/$stage.odb
source flow/engine/read_design.tcl

# Every layer that the engine uses, M1 to M6, is closed over the whole
# engine, so the top crosses an engine on M7 and above only.
write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
