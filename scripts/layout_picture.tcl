# Layout picture for the README, drawn by OpenROAD from a DEF without its
# supply wiring. Usage: openroad -no_init -exit scripts/layout_picture.tcl
# with PICTURE_DEF (DEF without SPECIALNETS) and PICTURE_PNG set.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef views/sram2p_128x64.lef
read_lef views/sram2pm_128x64.lef
read_lef views/fakeram_256x64.lef
read_lef views/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Cells and macros only
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -resolution 0.08 $::env(PICTURE_PNG)
