# Copy of a flat netlist from laypnr's write_verilog in which the outputs named by -v ports are
# plain wires. It reads the header as written there, one port to a line.

BEGIN {
    count = split(ports, names, " ")
    for (i = 1; i <= count; i++) removed[names[i]] = 1
}

# Port list
state == 0 && /^module / {
    state = 1
    head = $0
    sub(/\(.*/, "(", head)
    sub(/^[^(]*\(/, "")
}
state == 1 {
    closing = /\);[ \t]*$/
    name = $0
    gsub(/[ \t,);]/, "", name)
    if (name != "" && !(name in removed)) kept[++total] = name
    if (closing) {
        if (total == 0) { print "no port is left in the netlist" > "/dev/stderr"; failed = 1; exit 1 }
        print head kept[1] (total == 1 ? ");" : ",")
        for (i = 2; i <= total; i++) print "    " kept[i] (i == total ? ");" : ",")
        state = 2
    }
    next
}

# Declarations of the removed outputs
state == 2 && $1 == "output" {
    name = $NF
    sub(/;$/, "", name)
    if (name in removed) { sub(/output/, "wire"); found[name] = 1 }
}

{ print }

END {
    if (failed) exit 1
    if (state != 2) { print "no module header in the netlist" > "/dev/stderr"; exit 1 }
    for (name in removed) if (!(name in found)) { print "the netlist has no output " name > "/dev/stderr"; exit 1 }
}
