set platform $env(PLATFORM_DIR)
set reports [file dirname $env(DEF)]/reports
set stage [file rootname [file tail $env(DEF)]]

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {$env(LEVEL) eq "estampie"} {
    read_lef [file dirname $env(DEF)]/../lane/lane.lef
}
read_def $env(DEF)

file mkdir $reports

# PICTURE
# The supply straps would hide the cells, so the picture leaves them out. It is about
# 2,000 pixels across at either level.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max(0.02, [ord::dbu_to_microns [$die dx]] / 2000.0)}]
save_image -resolution $resolution -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $reports/$stage.png

# SMALL PICTURE
# A copy about 800 pixels across for the README and the run records.
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
save_image -resolution $resolution -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $reports/${stage}_small.png
