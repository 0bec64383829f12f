set results {}
set failures {}

proc record {key ok text} {
    global results failures
    if {$ok} {
        lappend results "PASS  $key  $text"
    } else {
        lappend results "FAIL  $key  $text"
        lappend failures $key
    }
}

# results file and verdict
# Pending rows whose key holds a colon are the sign-off command's own and are skipped.
proc finish {title} {
    global results failures
    if {[info exists ::env(RESULTS)] && $::env(RESULTS) ne ""} {
        file mkdir [file dirname $::env(RESULTS)]
        set handle [open $::env(RESULTS) w]
        puts $handle [join $results "\n"]
        close $handle
    }
    foreach line $results {
        puts $line
    }

    set pending {}
    if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
        set handle [open $::env(PENDING)]
        foreach line [split [read $handle] "\n"] {
            set key [lindex [split [string trim $line]] 0]
            if {$key ne "" && [string first ":" $key] < 0 && [string index $key 0] ne "#"} {
                lappend pending $key
            }
        }
        close $handle
    }

    set open_items 0
    set unlisted 0
    foreach key $failures {
        set listed 0
        foreach row $pending {
            if {[string match $row $key]} {
                set listed 1
            }
        }
        if {$listed} {
            incr open_items
        } else {
            incr unlisted
            puts "UNLISTED  $key"
        }
    }
    if {$unlisted > 0} {
        puts "$title FAIL: $unlisted failing item(s) not on the pending list"
        exit 1
    }
    puts "$title [expr {$open_items > 0 ? "OPEN" : "PASS"}]: $open_items pending item(s)"
    exit 0
}

# a check that cannot run fails at once
proc stop {title key text} {
    record $key 0 $text
    finish $title
}

proc need_file {title key path} {
    if {![file isfile $path]} {
        stop $title $key "missing $path"
    }
}

# VARIANT=eco reads every level's ECO revision, whose results lie beside the base's
proc variant {} {
    if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
        return $::env(VARIANT)
    }
    return base
}

proc results_folder {build level} {
    return $build/flow/$level/results/asap7/$level/[variant]
}

# keys and sign-off folders of the ECO revision carry the suffix _eco
proc variant_suffix {} {
    return [expr {[variant] eq "eco" ? "_eco" : ""}]
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# standard cell and SRAM libraries of one corner (slow or fast)
# The dates are the platform's own, because a later SIMPLE library stands beside them.
proc kit_libraries {corner} {
    set tag [dict get {slow SS fast FF} $corner]
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {L R SL} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files $folder/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date
        }
    }
    lappend files $folder/fakeram_256x64.lib $folder/fakeram7_64x256.lib
    foreach file $files {
        if {![file isfile $file]} {
            error "missing library $file"
        }
    }
    return $files
}
