# ============================================================================
# cell_models.tcl : zero-delay cell models from Liberty functions
# ============================================================================
# tclsh cell_models.tcl NETLIST OUTPUT LIBERTY...

lassign $argv netlist output
set libraries [lrange $argv 2 end]

# ============================================================================
# Cell types in the netlist
# ============================================================================
set used [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> type]
        && $type ni {input output inout wire module assign}} {
        dict set used $type 1
    }
}
close $file

# ============================================================================
# Liberty reader
# ============================================================================
proc expression {text} {
    string map {! ~ * & + |} $text
}

# Edge that makes an asynchronous clear or preset expression true
proc edge_of {text} {
    if {[regexp {^\s*!\s*(\w+)\s*$} $text -> pin]} {
        return "negedge $pin"
    }
    if {[regexp {^\s*(\w+)\s*$} $text -> pin]} {
        return "posedge $pin"
    }
    error "unsupported asynchronous control \"$text\""
}

set cells [dict create]
foreach library $libraries {
    set file [open "|zcat -f $library"]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> name]} {
            set cell ""
            if {[dict exists $used $name] && ![dict exists $cells $name]} {
                set cell $name
                dict set cells $cell pins {}
            }
            continue
        }
        if {$cell eq ""} {
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^)"]+)"?\s*\)} $line -> pin]} {
            dict set cells $cell pin $pin direction ""
            continue
        }
        if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set cells $cell pin $pin direction $direction
            if {$direction in {input output}} {
                dict set cells $cell pins [linsert [dict get $cells $cell pins] end $pin]
            }
        } elseif {[regexp {^\s*(?:state_)?function\s*:\s*"([^"]*)"} $line -> function]} {
            dict set cells $cell pin $pin function $function
        } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
            dict set cells $cell clock $pin
        } elseif {[regexp {^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)} $line -> state inverse]} {
            dict set cells $cell ff [list state $state inverse $inverse]
        } elseif {[regexp {^\s*(clocked_on|next_state|clear|preset)\s*:\s*"([^"]*)"} $line -> key value]} {
            dict set cells $cell ff $key $value
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> kind]} {
            dict set cells $cell gate $kind
        }
    }
    close $file
}

# ============================================================================
# Models
# ============================================================================
set out [open $output w]
puts $out "// Written by tests/scan/cell_models.tcl from the ASAP7 Liberty files.\n"

foreach type [lsort [dict keys $used]] {
    if {![dict exists $cells $type]} {
        continue
    }
    set cell [dict get $cells $type]
    set pins [dict get $cell pins]
    puts $out "module $type ([join $pins {, }]);"
    foreach pin $pins {
        puts $out "    [dict get $cell pin $pin direction] $pin;"
    }

    # Flop with optional asynchronous clear and preset
    if {[dict exists $cell ff]} {
        set ff [dict get $cell ff]
        set state [dict get $ff state]
        set inverse [dict get $ff inverse]
        if {![regexp {^\s*(\w+)\s*$} [dict get $ff clocked_on] -> clock]} {
            error "$type: unsupported clocked_on \"[dict get $ff clocked_on]\""
        }
        set events [list "posedge $clock"]
        foreach key {clear preset} {
            if {[dict exists $ff $key]} {
                lappend events [edge_of [dict get $ff $key]]
            }
        }
        puts $out "    reg $state;"
        puts $out "    wire $inverse = ~$state;"
        puts $out "    always @([join $events { or }])"
        set keyword "if"
        if {[dict exists $ff clear]} {
            puts $out "        if ([expression [dict get $ff clear]])"
            puts $out "            $state <= 1'b0;"
            set keyword "else if"
        }
        if {[dict exists $ff preset]} {
            puts $out "        $keyword ([expression [dict get $ff preset]])"
            puts $out "            $state <= 1'b1;"
            set keyword "else if"
        }
        if {$keyword eq "if"} {
            puts $out "        $state <= [expression [dict get $ff next_state]];"
        } else {
            puts $out "        else"
            puts $out "            $state <= [expression [dict get $ff next_state]];"
        }
    }

    # Clock gate latch, open while the clock is low
    if {[dict exists $cell gate]} {
        if {[dict get $cell gate] ne "latch_posedge_precontrol"} {
            error "$type: unsupported clock gate [dict get $cell gate]"
        }
        set clock [dict get $cell clock]
        set enables {}
        foreach pin $pins {
            if {[dict get $cell pin $pin direction] eq "input" && $pin ne $clock} {
                lappend enables $pin
            }
        }
        puts $out "    reg IQ;"
        puts $out "    always @*"
        puts $out "        if (!$clock)"
        puts $out "            IQ = [join $enables { | }];"
    }

    foreach pin $pins {
        if {[dict get $cell pin $pin direction] ne "output"} {
            continue
        }
        if {![dict exists $cell pin $pin function]} {
            error "$type: output $pin has no function"
        }
        set function [dict get $cell pin $pin function]
        if {$function in {0 1}} {
            set function "1'b$function"
        }
        puts $out "    assign $pin = [expression $function];"
    }
    puts $out "endmodule\n"
}
close $out

set missing {}
foreach type [dict keys $used] {
    if {![dict exists $cells $type]} {
        lappend missing $type
    }
}
puts "cell_models: [dict size $cells] models, not in the libraries: [lsort $missing]"
