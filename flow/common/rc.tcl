# wire values of the kit, once the layers are loaded
source $kit_dir/setRC.tcl
