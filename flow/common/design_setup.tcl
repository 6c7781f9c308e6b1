# ------------------------------------------------------------------
# design_setup.tcl   Wire RC and cells kept from repair
# ------------------------------------------------------------------

source $layer_rc

# Clock nets are estimated on M5, which the tile trees use, in place of
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

set_dont_use $repair_dont_use_cells

# Reads an SDC and stops on any name that matches nothing.
proc read_checked_sdc {file} {
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    if {[regexp -nocase {not found|no (ports|pins|cells|nets|clocks|objects) match} $messages]} {
        error "$file names objects that do not exist"
    }
}
