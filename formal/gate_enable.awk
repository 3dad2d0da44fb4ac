# Every cov_clock_gate instance is removed and the registers on its clock move to the free clock, loading with
# the gate's enable or scan_en. The gate cell latches its enable while the clock is low, so its output rises at
# exactly the clock edges before which the enable was high, and those are the edges at which the rewritten
# register loads, in the cycle model and with a free clock alike. The file is read twice: awk -f this file file

# first pass: the enable of every gated clock
FNR == NR {
    if ($0 ~ /^ *cov_clock_gate [a-z0-9_]+ \($/) {
        in_gate = 1
        enable = ""
        net = ""
    } else if (in_gate && $0 ~ /^ *\.enable *\(.*\),$/) {
        enable = $0
        sub(/^ *\.enable *\(/, "", enable)
        sub(/\),$/, "", enable)
    } else if (in_gate && $0 ~ /^ *\.scan_en *\(scan_en\),?$/) {
        scan_seen = 1
    } else if (in_gate && $0 ~ /^ *\.gated_clk *\([a-z0-9_]+\)$/) {
        net = $0
        sub(/^ *\.gated_clk *\(/, "", net)
        sub(/\)$/, "", net)
    } else if (in_gate && $0 ~ /^ *\);$/) {
        if (enable == "" || net == "" || !scan_seen) {
            print "gate_enable: unparsed clock gate ending on line " FNR > "/dev/stderr"
            failed = 1
        }
        if (net in gate_enable && gate_enable[net] != enable) {
            print "gate_enable: two enables for " net > "/dev/stderr"
            failed = 1
        }
        gate_enable[net] = enable
        gates++
        in_gate = 0
        scan_seen = 0
    }
    next
}

# second pass: drop the gates, rewrite their registers
/^ *cov_clock_gate [a-z0-9_]+ \($/ {
    dropping = 1
    next
}

dropping {
    if ($0 ~ /^ *\);$/) {
        dropping = 0
    }
    next
}

/always_ff @\(posedge [a-z0-9_]+ or negedge rst_n\)/ {
    net = $0
    sub(/.*posedge /, "", net)
    sub(/ or negedge.*/, "", net)
    if (net in gate_enable) {
        sub(/posedge [a-z0-9_]+ or/, "posedge clk or")
        load = "(" gate_enable[net] ") || scan_en"
        used[net] = 1
    } else if (net != "clk") {
        print "gate_enable: register on unknown clock " net " on line " FNR > "/dev/stderr"
        failed = 1
    }
}

load != "" && /^ *end else/ {
    if (match($0, /end else begin$/)) {
        $0 = substr($0, 1, RSTART - 1) "end else if (" load ") begin"
    } else if (match($0, /end else if \(.*\) begin$/)) {
        condition = substr($0, RSTART + 13, RLENGTH - 20)
        $0 = substr($0, 1, RSTART - 1) "end else if ((" load ") && (" condition ")) begin"
    } else {
        print "gate_enable: unparsed reset branch on line " FNR > "/dev/stderr"
        failed = 1
    }
    load = ""
    rewritten++
}

/posedge/ && !/posedge clk[ )]/ && !/posedge [A-Z_]*CLK/ {
    print "gate_enable: clock left on line " FNR > "/dev/stderr"
    failed = 1
}

{
    print
}

END {
    for (net in gate_enable) {
        if (!(net in used)) {
            print "gate_enable: no register on " net > "/dev/stderr"
            failed = 1
        }
    }
    if (gates == 0) {
        print "gate_enable: no clock gate found" > "/dev/stderr"
        failed = 1
    }
    print "gate_enable: " FILENAME ": " gates " gates, " rewritten " register blocks" > "/dev/stderr"
    exit failed
}
