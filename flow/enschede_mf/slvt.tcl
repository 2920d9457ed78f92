# SLVT is kept out of synthesis by the list of unused cells and allowed again to the setup
# repairs that source this, while the list's other entries stay unused.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) {*_ASAP7_75t_SL}]
