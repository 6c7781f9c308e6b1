# ------------------------------------------------------------------
# views.tcl   Kit and tile views, column order
# ------------------------------------------------------------------
source flow/common/openroad.tcl
read_liberty $::env(TILE_LIB_$corner)

set build $::env(TOP_BUILD)
source flow/top/column.tcl

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::env(TILE_LEF)
}

