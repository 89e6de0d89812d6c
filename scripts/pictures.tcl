set platform $env(PLATFORM_DIR)
set reports [file dirname $env(DEF)]/reports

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
save_image -resolution 0.05 $reports/place.png
