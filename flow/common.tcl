set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set level $::env(LEVEL)

# The views are those that sign-off reads: the flow platform's technology,
# cells and 512x64 SRAM, and the kit's own 256x32 SRAM, which the platform
# lacks.
proc read_lefs {} {
    global kit platform build level
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    if {$level eq "trk_top"} {
        read_lef $build/trk_part/views/trk_part.lef
    }
}

# The SRAM views have no -40 C corner, so the fast corner takes their -55 C view.
proc read_libraries {corner} {
    global kit platform build level
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib
    if {$level eq "trk_top"} {
        read_liberty $build/trk_part/views/trk_part_$corner.lib
    }
}

# a stage starts from the database of the stage before it
proc open_stage {stage} {
    global build level platform
    read_libraries slow
    read_db $build/$level/$stage/$level.odb
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

proc save_stage {stage} {
    global build level
    file mkdir $build/$level/$stage
    write_db $build/$level/$stage/$level.odb
    write_def $build/$level/$stage/$level.def
}

set_thread_count $::env(THREADS)

# Extraction as sign-off reads the layout: the kit's rules of its reference
# extractor, capacitance scaled by corner (12% more at slow, 12% less at
# fast), resistance nominal. The platform's estimate settings give the
# database a tenth of the kit's via resistance, so every cut layer takes its
# value from the kit's technology LEF first.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_capacitance {slow 1.12 typ 1.0 fast 0.88}

# resistance of every cut (ohm a cut) and routing layer (ohm a square) in
# the kit's technology LEF
proc kit_resistance {} {
    global kit
    set file [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set values {}
    set layer ""
    set kind ""
    while {[gets $file line] >= 0} {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set kind ""
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(CUT|ROUTING)\s*;} $line -> type]} {
            set kind $type
        } elseif {$layer ne "" && $kind eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {$layer ne "" && $kind eq "ROUTING" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+(\S+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        }
    }
    close $file
    if {[dict size $values] == 0} {
        error "extraction: no resistance in the kit's technology LEF"
    }
    return $values
}

# The database takes the kit's resistance of the named layer types (CUT,
# ROUTING) in place of the estimate settings' values.
proc use_kit_resistance {types} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [kit_resistance] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "extraction: layer $name of the kit's LEF is not in the database"
        }
        if {[$layer getType] in $types} {
            $layer setResistance $ohms
        }
    }
}

# the rules with coupling and fringe capacitance scaled
proc scale_rules {source factor target} {
    set in [open $source]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        set numbers [regexp -all -inline {\S+} $line]
        if {[llength $numbers] == 4 && [llength [lsearch -all -not -regexp $numbers {^[-+.0-9eE]+$}]] == 0} {
            lassign $numbers distance coupling fringe resistance
            set line [format "%s %.8g %.8g %s" $distance [expr {$coupling * $factor}] \
                [expr {$fringe * $factor}] $resistance]
        }
        puts $out $line
    }
    close $in
    close $out
}

# extract_kit CORNER FOLDER ?OPTIONS?: scaled rules are written into FOLDER
proc extract_kit {corner folder args} {
    global extraction_rules extraction_capacitance
    use_kit_resistance CUT
    set factor [dict get $extraction_capacitance $corner]
    set rules $extraction_rules
    if {$factor != 1.0} {
        file mkdir $folder
        set rules $folder/rules_$corner.rules
        scale_rules $extraction_rules $factor $rules
    }
    extract_parasitics {*}$args -ext_model_file $rules
}
