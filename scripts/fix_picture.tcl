# Picture of a fix's region: the cells around it, with the fix's cells and
# the wires of its nets highlighted. It needs the GUI, offscreen.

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

# Fill, taps and every other wire stay out of the picture
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Nets/*" visible false

# The fix's nets in one colour, its cells in another
select -type Net -name $::env(PICTURE_NETS) -highlight 0
foreach cell $::env(PICTURE_CELLS) {
    select -type Inst -name $cell -highlight 1
}
save_image -area $::env(PICTURE_AREA) -resolution 0.01 $::env(PICTURE_PNG)
