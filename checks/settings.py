"""The flow's settings of a level, read by Tcl as the flow reads them."""

import subprocess


def read_settings(level_name, names):
    script = (
        "source flow/platform.tcl\n"
        f"source flow/{level_name}.tcl\n"
        "foreach name $argv {\n"
        "  if {[info exists $name]} { puts \"$name\\t[regsub -all {\\s+} [string trim [set $name]] { }]\" }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", *names], input=script, text=True,
                            capture_output=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def level_target(outline, name):
    """A target that the top's settings of the outline give for the whole slice."""
    level_name = "rop_slice" if outline == "base" else f"rop_slice_{outline}"
    value = read_settings(level_name, [name]).get(name)
    if value is None:
        raise KeyError(f"{level_name} sets no {name}")
    return float(value)
