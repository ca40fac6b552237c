# ============================================================================
# write_views.tcl
# Liberty view, abstract and netlist of one block
# ============================================================================

# Run once a corner, each in its own session: with several corners loaded,
# every view takes the slow corner's clock-to-output, which hides hold at
# the top. The view is timed from the clock alone, with no driving cell,
# no drivers and no derates. A driving cell on the clock port would be
# counted into every arc (about 25 ps), and the top applies its own
# derates to every arc of the view.

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set odb    $::env(VIEW_ODB)
set folder $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

foreach library $::env(VIEW_[string toupper $corner]_LIBS) {
    read_liberty $library
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "write_views.tcl: $odb holds [$block getName], not $design"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Clock and parasitics
# ----------------------------------------------------------------------------

if {![regexp {^([0-9])_} [file tail $odb] -> stage]} {
    error "write_views.tcl: no stage number in [file tail $odb]"
}

# A placed block has no tree yet, so its view states the planned insertion
# (specification, Clock distribution) as an ideal latency. The plan gives
# 240 ps at the slow corner. At the fast corner the top's own tree arrives
# at 0.56 of its slow figure, so the placed view takes 135 ps there. The
# typical view of a placed block serves no step of the top's flow and
# keeps the slow figure.
set planned_insertion [dict get {slow 240 fast 135 typical 240} $corner]
create_clock -name clk -period 889 [get_ports clk]
if {$stage >= 4} {
    set_propagated_clock [get_clocks clk]
} else {
    set_clock_latency $planned_insertion [get_clocks clk]
}
set_clock_latency -source 0 [get_clocks clk]

# A routed block is extracted here unless its own flow left a SPEF.
set spef [file rootname $odb].spef
if {$stage >= 5 && [file exists $spef]} {
    read_spef $spef
    set parasitics [file tail $spef]
} elseif {$stage >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics "extraction in this session"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The view's setup and hold constraints are scalars, taken at the input
# slew of this session. With none set, an input was timed at 0 ps, where
# the slice's hold cell on rd_bsn[1] is fastest: the top read a setup
# constraint of -50.1 ps, and flat timing of top_09, with 219 ps at the
# pin, +35.4 ps. Setup is therefore taken at VIEW_INPUT_SLEW (ps) and hold
# at 0 ps, and every data input of the view carries VIEW_INPUT_SLEW as its
# max_transition, which the top's repair and sign-off hold it to.
set input_slew $::env(VIEW_INPUT_SLEW)
set data_inputs {}
set data_names  {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend data_inputs $port
        dict set data_names [get_full_name $port] 1
    }
}
set_input_transition -max $input_slew $data_inputs
set_input_transition -min 0 $data_inputs

file mkdir $folder
set view $folder/${design}_${corner}.lib
write_timing_model -library_name ${design}_${corner} -cell_name $design $view.tmp

# max_transition on every data input pin: not on the clock and the supply
# pins, nor on a bus group, which states its direction too
set channel [open $view.tmp r]
set text [read $channel]
close $channel
set limited 0
set lines {}
set pin ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    lappend lines $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $data_names $pin]} {
        lappend lines "${indent}max_transition : $input_slew;"
        incr limited
    }
}
set inputs [llength $data_inputs]
if {$limited != $inputs} {
    error "write_views.tcl: max_transition on $limited input pins of $view, the block has $inputs data inputs"
}
set channel [open $view w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $view.tmp

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef

    # netlist without fill, taps and other cells that have no function
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            if {[$cell isFiller] || [$cell getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
                lappend physical [$cell getName]
            }
        }
    }
    write_verilog -remove_cells $physical $folder/$design.v
}

# Insertion inside the block at this corner: the mean and the latest
# clock arrival over its registers, SRAMs aside as in sign-off's mean, or
# the planned figure before the block has a tree. The top's trunks are
# balanced to the slow corner's mean.
sta::worst_slack_cmd max
set sum     0.0
set count   0
set latest  0.0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum     [expr {$sum + $arrival}]
    set latest  [expr {max($latest, $arrival)}]
    incr count
}
set mean [expr {$sum / max(1, $count)}]
if {$stage < 4} {
    set mean   $planned_insertion
    set latest $planned_insertion
}
set channel [open $folder/${design}_${corner}_insertion.tcl w]
puts $channel "# Generated by flow/top/write_views.tcl from [file tail $odb]; do not edit"
puts $channel [format "dict set block_insertion %s {mean_ps %.1f latest_ps %.1f registers %d stage %s}" \
    $design $mean $latest $count $stage]
close $channel
utl::info FLW 9702 [format "%s at %s: clock insertion %.1f ps mean, %.1f ps latest, over %d registers" \
    $design $corner $mean $latest $count]

utl::info FLW 9701 "views of $design at $corner from [file tail $odb] ($parasitics) in $folder"
