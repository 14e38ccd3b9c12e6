#!/usr/bin/env python3
# ==============================================================================
# views_sdc.py            Standalone mode SDC with port delays as numbers
# ==============================================================================
# usage: views_sdc.py MODE WORK OUTPUT DATABASE COMMIT

import re
import sys

PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (-clock \[get_clocks \{\S+\}\]) "
    r"(-min|-max)( -add_delay)? -reference_pin \[get_pins \{([^}]*)\}\] (\[get_ports \{[^}]*\}\])$")

CLOCK = re.compile(r"^-clock \[get_clocks \{(\S+)\}\]$")
PORTS = re.compile(r"^\[get_ports \{([^}]*)\}\]$")
MAX_DELAY = re.compile(
    r"^set_max_delay -ignore_clock_latency -from \[get_clocks \{(\S+)\}\] "
    r"-to \[get_clocks \{(\S+)\}\] (-?[0-9.]+)$")

# Short reasons carried over from the project's constraints, since write_sdc
# drops every comment.
REASONS = {
    "set_case_analysis": "Test controls held for this mode",
    "set_max_delay": "Clock-domain crossings keep a bound of one core period",
    "set_false_path": "No hold relation between the asynchronous clocks",
    "set_timing_derate": "On-chip variation, and twice that on the typical-only SRAM views",
}


MODES = {"func": "Functional mode", "shift": "Scan shift mode"}


def fail(message):
    sys.exit(f"views_sdc: {message}")


def read_references(path, clocks):
    """Clock arrival in ps at each reference pin, by pin name. The pin's
    clock goes into clocks."""
    arrivals = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line!r}")
            arrivals[fields[1]] = float(fields[3])
            clocks[fields[1]] = fields[0]
    if not arrivals:
        fail(f"{path}: no reference pins")
    return arrivals


def statements(path):
    """The SDC's commands, with continued lines joined."""
    with open(path) as text:
        joined = text.read().replace("\\\n", " ")
    return [line.rstrip() for line in joined.split("\n")]


def port_delay_key(line):
    match = PORT_DELAY.match(line)
    if not match:
        return None
    command, _, _, side, _, _, ports = match.groups()
    return (command, side, ports)


def numeric(line, arrivals, shifted):
    """The port delay of a line, counted from the clock edge at the port.
    Outputs whose -max delay moved are noted in shifted by clock and shift."""
    match = PORT_DELAY.match(line)
    command, value, clock, side, add, pin, ports = match.groups()
    if pin not in arrivals:
        fail(f"no clock arrival for reference pin {pin}")
    # An input's data leaves the outside register one tree arrival after the
    # edge; an output's outside register captures one tree arrival after it.
    sign = 1.0 if command == "set_input_delay" else -1.0
    delay = float(value) + sign * arrivals[pin]
    if command == "set_output_delay" and side == "-max":
        clock_name = CLOCK.match(clock).group(1)
        port = PORTS.match(ports).group(1)
        shifted.setdefault((clock_name, arrivals[pin]), []).append(port)
    return f"{command} {delay:.4f} {clock} {side}{add or ''} {ports}"


def crossing_bounds(line, shifted):
    """A clock-crossing bound repeated to the outputs of its capture clock.
    Inside set_max_delay -ignore_clock_latency, OpenSTA drops an output's
    reference arrival along with the clock latency, so the bound to those
    outputs gives that arrival back."""
    match = MAX_DELAY.match(line)
    if not match:
        return []
    launch, capture, value = match.groups()
    lines = []
    for (clock, arrival), ports in sorted(shifted.items()):
        if clock == capture:
            lines.append(f"set_max_delay {float(value) - arrival:.4f} -ignore_clock_latency "
                         f"-from [get_clocks {{{launch}}}] -to [get_ports {{{' '.join(ports)}}}]")
    return lines


def main():
    if len(sys.argv) != 6:
        fail("usage: views_sdc.py MODE WORK OUTPUT DATABASE COMMIT")
    mode, work, output, database, commit = sys.argv[1:]
    if mode not in MODES:
        fail(f"unknown mode {mode}")
    slow = statements(f"{work}/rbt_{mode}.SS.written.sdc")
    fast = statements(f"{work}/rbt_{mode}.FF.written.sdc")
    clocks = {}
    slow_arrivals = read_references(f"{work}/rbt_{mode}.SS.reference.tsv", clocks)
    fast_arrivals = read_references(f"{work}/rbt_{mode}.FF.reference.tsv", clocks)

    # -min delays from the fast session
    fast_min = {}
    for line in fast:
        key = port_delay_key(line)
        if key and key[1] == "-min":
            fast_min[key] = numeric(line, fast_arrivals, {})

    # Everything else from the slow session
    body = []
    converted = {"-max": 0, "-min": 0}
    reasons_given = set()
    shifted = {}
    bounds = []
    for line in slow:
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if not PORT_DELAY.match(line):
            line = " ".join(words)
        if words[0] in ("source", "read_sdc"):
            fail(f"{words[0]} left in the written SDC")
        key = port_delay_key(line)
        if key:
            if key[1] == "-max":
                body.append(numeric(line, slow_arrivals, shifted))
            else:
                if key not in fast_min:
                    fail(f"no fast-corner line for {' '.join(key)}")
                body.append(fast_min.pop(key))
            converted[key[1]] += 1
            continue
        if "-reference_pin" in line or words[0] in ("set_input_delay", "set_output_delay"):
            fail(f"unparsed port delay: {line}")
        if words[0] in REASONS and words[0] not in reasons_given:
            body.append(f"# {REASONS[words[0]]}")
            reasons_given.add(words[0])
        body.append(line)
        bounds += crossing_bounds(line, shifted)
    if bounds:
        body.append("# The crossing bounds again to the outputs of each capture clock, less the")
        body.append("# arrival that their port delays now hold, as the project's SDC times them")
        body += bounds
    if fast_min:
        fail(f"{len(fast_min)} fast-corner port delays have no slow-corner line")
    if not converted["-max"] or converted["-max"] != converted["-min"]:
        fail(f"port delays: {converted['-max']} -max against {converted['-min']} -min")

    name = f"rbt_{mode}.sdc"
    slow_text = "\n".join(f"#   SS late, {clocks[pin]}: {time:.2f} ps at {pin}" for pin, time in sorted(slow_arrivals.items()))
    fast_text = "\n".join(f"#   FF early, {clocks[pin]}: {time:.2f} ps at {pin}" for pin, time in sorted(fast_arrivals.items()))
    header = f"""\
# ==============================================================================
# {name:<24}{MODES[mode]} of the routed block (ps, fF)
# ==============================================================================
# Generated by flow/scripts/views_sdc.py from constraints/rbt_{mode}.sdc, as
# OpenSTA's write_sdc gave it on {database} ({commit}).
#
# The project's SDC counts port budgets from the clock tree's arrival at a
# register near the mean. Here each port delay is a number from the clock
# edge at the port: the budget plus that arrival for an input, the budget
# less it for an output. -max delays take the late arrival at SS and -min
# delays the early arrival at FF:
{slow_text}
{fast_text}
"""
    with open(output, "w") as text:
        text.write(header)
        text.write("\n".join(body) + "\n")
    print(f"views_sdc: {output}: {converted['-max']} -max and {converted['-min']} -min port delays as numbers")


if __name__ == "__main__":
    main()
