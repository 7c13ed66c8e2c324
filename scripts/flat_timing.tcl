proc input {name} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        error "missing file $path"
    }
    return $path
}

proc elapsed {} {
    return [format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc note {text} {
    puts "flat_timing: $text ([elapsed] s)"
}

set start [clock milliseconds]
set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set development [expr {[input FLAT_DEVELOPMENT] eq "1"}]
set report_prefix [input FLAT_REPORT]
set summary [open $report_prefix.tsv w]

proc record {key value} {
    puts $::summary "$key\t$value"
    flush $::summary
}

if {[catch {

    # LIBERTY
    # The flow's lists for each corner, in the three flavours that synthesis
    # uses, and the SRAMs, whose Liberty has a typical view only.
    if {$corner ni {SS FF}} {
        error "corner $corner is neither SS nor FF"
    }
    set lib_dir [input FLAT_PLATFORM_DIR]/lib/NLDM
    foreach flavour {L R SL} {
        foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
            regexp {^([A-Z]+)_(.*)$} $group -> family tail
            read_liberty [require_file $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_$tail]
        }
    }
    foreach sram {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
        read_liberty [require_file $lib_dir/$sram.lib]
    }
    note "Liberty read at $corner"

    # NETLISTS
    # No tile Liberty is read, so adt_tile links to the tile's own netlist.
    read_verilog [require_file [input FLAT_TOP_NETLIST]]
    read_verilog [require_file [input FLAT_TILE_NETLIST]]
    link_design adt_top
    set tiles [get_cells -quiet -filter "ref_name == adt_tile" *]
    if {[llength $tiles] != 8} {
        error "[llength $tiles] adt_tile instances linked, 8 expected"
    }
    foreach tile $tiles {
        if {[$tile is_leaf]} {
            error "[get_full_name $tile] is a leaf cell, not the tile's netlist"
        }
    }
    note "linked adt_top with [llength $tiles] tiles"

    # PARASITICS
    set tile_spef [require_file [input FLAT_TILE_SPEF]]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
    if {$development} {
        note "DEVELOPMENT: no top SPEF read, top nets have pin loads only"
    } else {
        read_spef [require_file [input FLAT_TOP_SPEF]]
    }
    note "parasitics read"

    # A driver counts as unannotated only if its net reaches a load, since the
    # tile's clock tree leaves dummy loads with open outputs. Top nets are
    # left out in development mode.
    set annotation_file $report_prefix.annotation
    sta::redirect_file_begin $annotation_file
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set unannotated {}
    set section ""
    set lines [split [read [set channel [open $annotation_file]]] "\n"]
    close $channel
    foreach line $lines {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section ne "none"} continue
        if {$development && ![regexp {^u_tile_\d+/} $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
        lappend unannotated $name
    }
    record unannotated_drivers [llength $unannotated]
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
    }

    # CONSTRAINTS
    # The mode's SDC measures its port budgets from the mean clock arrival at
    # the registers, which needs the clocks propagated while it is read. In
    # development mode the top has no clock tree, and one unbuffered clock net
    # to every top register and tile would swamp the timing, so every clock
    # stays ideal, the tiles' own trees too.
    set sdc [require_file [input FLAT_SDC]]
    if {$development} {
        read_sdc $sdc
    } else {
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }

    # The same 5% on cell and net delays, early and late, as every mode's SDC
    # sets, so that a mode file without its derates is still timed with them.
    # The SRAMs keep the SDC's 10% on their cells.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay

    # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
    # in shift mode every register behind a clock gate would go untimed. The
    # case on scan_en is lifted there. The functional paths then timed as
    # well have the 10 ns shift period and are not the ones that bind.
    # Once free, scan_en is timed as the tester drives it, with the scan
    # inputs' budget in this mode (3 ns late, 0 early, at the clock's mean
    # arrival), so that the scan flops' SE pins are constrained endpoints.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_en_edge [at_mean_arrival clk]
        set_input_delay {*}$scan_en_edge -max 3000 [get_ports scan_en]
        set_input_delay {*}$scan_en_edge -min 0 [get_ports scan_en]
        note "shift: scan_en left free so that gated registers keep their clock, with the scan inputs' budget"
    }
    note "$mode constraints read"

    # CHECKS
    set setup_file $report_prefix.check_setup
    sta::redirect_file_begin $setup_file
    set clean [check_setup -verbose]
    sta::redirect_file_end
    record check_setup_clean $clean

    # SLACK
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    record setup_wns_ps [format %.1f $setup_wns]
    record setup_tns_ps [format %.1f $setup_tns]
    record hold_wns_ps [format %.1f $hold_wns]
    record hold_tns_ps [format %.1f $hold_tns]
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $ends]} {
            set worst [lindex $ends 0]
            set path [$worst path]
            record ${side}_endpoint [get_full_name [$worst pin]]
            record ${side}_startpoint [get_full_name [[$path start_path] pin]]
        }
        set path_file $report_prefix.$side.rpt
        sta::redirect_file_begin $path_file
        report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 1
        report_checks -path_delay $side -group_path_count 20 -format end -digits 1
        sta::redirect_file_end
    }
    record seconds [elapsed]
    note "$mode $corner setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps, hold WNS [format %.1f $hold_wns] ps"

} message]} {
    record error [string map {"\n" " "} $message]
    puts "flat_timing: ERROR $message"
    close $summary
    exit 1
}

record done 1
close $summary
exit 0
