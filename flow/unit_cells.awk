# cells of the flat netlist by the top-level instance that holds them
$1 ~ /^(sg13g2_|RM_IHPSG13_)/ && $NF == "(" {
    name = $2
    sub(/^\\/, "", name)
    unit = "(top level)"
    if (index(name, "/") > 0) {
        unit = substr(name, 1, index(name, "/") - 1)
    }
    cells[unit]++
    total++
    if ($1 ~ /^sg13g2_(s?dfrbp|sdfbbp|dlh|dll)/) {
        registers[unit]++
        all_registers++
    }
}
END {
    printf "%-36s %8s %10s\n", "instance", "cells", "registers"
    for (unit in cells) {
        printf "%-36s %8d %10d\n", unit, cells[unit], registers[unit] | "sort -k2 -n -r"
    }
    close("sort -k2 -n -r")
    printf "%-36s %8d %10d\n", "total", total, all_registers
}
