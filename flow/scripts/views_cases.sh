#!/bin/sh
# ==============================================================================
# views_cases.sh          Own view checks on views with one fault each
# ==============================================================================
# usage: views_cases.sh VIEWS INPUT SCRIPTS "OPENROAD COMMAND" PYTHON

set -u
views=$1
input=$2
scripts=$3
road=$4
python=$5
cases=$views/work/cases
mkdir -p "$cases"

# Runs a check that must fail, and must say why.
expect_failure() {
    name=$1
    reason=$2
    shift 2
    if "$@" >"$cases/$name.log" 2>&1; then
        echo "views_cases: $name passed a bad input"
        exit 1
    fi
    if ! grep -q "$reason" "$cases/$name.log"; then
        echo "views_cases: $name failed without saying '$reason' (see $cases/$name.log)"
        exit 1
    fi
    echo "views_cases: $name rejected its bad input: $(grep -m1 "$reason" "$cases/$name.log")"
}

# GDS: a cell library in place of the block
expect_failure gds "not rbt alone" \
    "$python" "$scripts/views_gds.py" "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds" "$input/final.def"

# LEF: the first VDD shape on M8, and cmd_valid moved by one track
awk '/^  PIN VDD/ { supply = 1 }
     supply && /LAYER M9/ { sub(/M9/, "M8"); supply = 0 }
     /^  PIN cmd_valid$/ { pin = 1 }
     pin && /^ *RECT / { $3 = sprintf("%.3f", $3 + 0.096); $5 = sprintf("%.3f", $5 + 0.096); pin = 0 }
     { print }' "$views/rbt.lef" >"$cases/rbt.lef"
expect_failure lef "faults" env RBT_VIEWS_LEF="$cases/rbt.lef" sh -c "$road $scripts/views_lef_check.tcl"

# Netlists: the two netlists swapped
expect_failure netlist "instances, the database" \
    env RBT_VIEWS_FUNCTIONAL="$views/rbt_physical.v" RBT_VIEWS_PHYSICAL="$views/rbt.v" \
    sh -c "$road $scripts/views_netlist_check.tcl"

# SDC: cmd_valid's input delay 5 ps later
awk '$1 == "set_input_delay" && / -max / && $NF == "{cmd_valid}]" { $2 = sprintf("%.4f", $2 + 5) }
     { print }' "$views/rbt_func.sdc" >"$cases/rbt_func.sdc"
if cmp -s "$views/rbt_func.sdc" "$cases/rbt_func.sdc"; then
    echo "views_cases: the SDC case changed nothing"
    exit 1
fi
expect_failure sdc "cmd_valid:" \
    env RBT_VIEWS_SDC="$cases/rbt_func.sdc" RBT_VIEWS_MODE=func RBT_VIEWS_CORNER=SS \
    sh -c "$road $scripts/views_sdc_check.tcl"

# Liberty: the setup of cmd_data[0] 10 ps longer at SS
awk '/pin\("cmd_data\[0\]"\)/ { pin = 1 }
     pin && /timing_type : setup_rising/ { setup = 1 }
     setup && /values\("/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2);
                            sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value + 10) "\"") }
     setup && /^    }$/ { pin = 0; setup = 0 }
     { print }' "$views/rbt_SS.lib" >"$cases/rbt_SS.lib"
if cmp -s "$views/rbt_SS.lib" "$cases/rbt_SS.lib"; then
    echo "views_cases: the Liberty case changed nothing"
    exit 1
fi
env RBT_VIEWS_LIB="$cases/rbt_SS.lib" RBT_VIEWS_TAG=case RBT_VIEWS_CORNER=SS \
    sh -c "$road $scripts/views_liberty_check.tcl" >"$cases/liberty_check.log" 2>&1 ||
    { echo "views_cases: the model check could not read the bad model"; exit 1; }
expect_failure model "cmd_data\[0\] setup" \
    python3 "$scripts/views_model_check.py" "$views/work" case "$cases/model_check.rst" SS

# Pin order: limits without the entry that covers every port
sed 's/^name = "\*"/name = "none_*"/' "$RBT_PROJECT/signoff/rbt.limits.toml" >"$cases/rbt.limits.toml"
expect_failure pins "no \[\[timing.port\]\] entry" \
    openroad -python -exit "$RBT_PROJECT/scripts/pins_table.py" --database "$input/final.odb" \
    --limits "$cases/rbt.limits.toml" --commit case --output "$cases/pins.rst"

echo "views_cases: every check rejected its bad input"
