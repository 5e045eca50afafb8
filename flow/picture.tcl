# PICTURE OF A STAGE
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# save_image draws only inside the window's event loop.
gui::show "source flow/picture_view.tcl" false
