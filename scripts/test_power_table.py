#!/usr/bin/env python3

import csv
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parent
TABLE = SCRIPTS / "power_table.py"
INSTANCES = SCRIPTS / "power_instances.py"

# SMALL RUN
# One macro, one clock gate, one register, a flat gate behind a repair buffer, a tree buffer
# and a filler, with a clock of 1 ns for 1,000 cycles. The macro's clock pin costs
# 1 pJ a transition, so 2 mW at 2e9 transitions a second.
CELLS = """library (cells) {
  cell (DFF_X) {
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; }
    ff (IQN,IQNN) { clocked_on : "CLK"; }
  }
  cell (AND_X) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (BUF_X) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (ICG_X) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) { direction : input; }
  }
}
"""

MACRO = """library(ram_a) {
    voltage_unit : "1V";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    power_lut_template(slew) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
    type (ram_a_ADDRESS) {
        base_type : array ;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0 ;
    }
cell(ram_a) {
    pin(clk) {
        direction : input;
        clock : true;
        internal_power(){
            rise_power(slew) {
                index_1 ("0.009, 0.227");
                values ("1.0, 1.0")
            }
            fall_power(slew) {
                index_1 ("0.009, 0.227");
                values ("1.0, 1.0")
            }
        }
    }
    pin(ce_in) {
        direction : input;
        internal_power(){
            rise_power(slew) {
                values ("0.01, 0.01")
            }
            fall_power(slew) {
                values ("0.01, 0.01")
            }
        }
    }
    bus(addr_in) {
        bus_type : ram_a_ADDRESS;
        direction : input;
        internal_power(){
            when : "(! (ce_in) )";
            rise_power(slew) {
                values ("0.01, 0.01")
            }
            fall_power(slew) {
                values ("0.01, 0.01")
            }
        }
    }
    pin(rd_out) {
        direction : output;
    }
    cell_leakage_power : 100.0;
}
}
"""

NETLIST = r"""module rmc_lane (clk, in_a, out_b, out_c);
 input clk;
 input in_a;
 output out_b;
 output out_c;
 wire n1;
 wire n2;
 wire cclk;
 wire gclk;

 BUF_X clkbuf_0_clk (.A(clk),
    .Y(cclk));
 ICG_X \u_input.u_element_gate.u_cell  (.CLK(cclk),
    .ENA(in_a),
    .SE(in_a),
    .GCLK(gclk));
 AND_X _101_ (.A(in_a),
    .B(in_a),
    .Y(n1));
 BUF_X rebuffer1 (.A(n1),
    .Y(n2));
 DFF_X \u_input.data_q[0]$_DFF_P_  (.CLK(gclk),
    .D(n2),
    .QN(out_b));
 ram_a \u_buffer.g_half[0].g_bank[0].u_bank.u_macro  (.clk(cclk),
    .ce_in(in_a),
    .addr_in({in_a,
    in_a}),
    .rd_out(out_c));
 FILLER_X FILLER_0_1 ();
endmodule
"""

MACRO_NAME = "u_buffer.g_half[0].g_bank[0].u_bank.u_macro"
GATE_NAME = "u_input.u_element_gate.u_cell"
REGISTER_NAME = "u_input.data_q[0]$_DFF_P_"

# name, cell, internal, switching, leakage in W
ROWS = [
    (MACRO_NAME, "ram_a", 2.0001e-3, 0.0, 1.0e-4),
    (GATE_NAME, "ICG_X", 5.0e-6, 0.0, 0.0),
    (REGISTER_NAME, "DFF_X", 1.0e-5, 0.0, 0.0),
    ("_101_", "AND_X", 1.0e-6, 1.0e-6, 0.0),
    ("rebuffer1", "BUF_X", 1.0e-6, 0.0, 0.0),
    ("clkbuf_0_clk", "BUF_X", 4.0e-5, 1.0e-5, 0.0),
    ("FILLER_0_1", "FILLER_X", 0.0, 0.0, 0.0),
]
STATED_MW = 2.0

BUSY_PINS = [
    "u_output.u_detector_gate.u_cell.ENA", "u_buffer.u_mouth_gate.u_cell.ENA", "u_rows.u_stage_gate.u_cell.ENA",
    "u_queue.u_data_gate.u_cell.ENA", "u_taps.g_half[0].u_gate.u_cell.ENA", "u_taps.g_half[1].u_gate.u_cell.ENA",
    "u_output.u_convolver.u_window_gate.u_cell.ENA", "u_output.u_feed_gate.u_cell.ENA",
]


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def activity_text():
    entries = {
        "clk": (2.0e9, 0.5),
        f"{MACRO_NAME}.clk": (2.0e9, 0.5),
        f"{MACRO_NAME}.ce_in": (1.0e7, 0.01),
        f"{MACRO_NAME}.addr_in[0]": (1.0e7, 0.5),
        f"{MACRO_NAME}.addr_in[1]": (1.0e7, 0.5),
        f"{GATE_NAME}.CLK": (2.0e9, 0.5),
        f"{GATE_NAME}.ENA": (1.0e7, 0.03),
        f"{GATE_NAME}.GCLK": (6.0e7, 0.015),
    }
    entries.update({pin: (1.0e6, 0.001) for pin in BUSY_PINS})
    lines = [f'set "::so::activity({tcl_name(name)})" {{{rate:g} {duty:g}}}' for name, (rate, duty) in entries.items()]
    lines += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
              "    foreach object $objects { }", "}"]
    return "\n".join(lines) + "\n"


def classes(rows):
    totals = {"sequential": 0.0, "combinational": 0.0, "clock": 0.0, "macro": 0.0}
    for name, cell, internal, switching, leakage in rows:
        total = internal + switching + leakage
        if cell == "ram_a":
            totals["macro"] += total
        elif cell == "ICG_X" or name.startswith("clkbuf"):
            totals["clock"] += total
        elif cell == "DFF_X":
            totals["sequential"] += total
        elif cell != "FILLER_X":
            totals["combinational"] += total
    return totals


def write_run(folder, rows=ROWS):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    (folder / "layout").mkdir()
    (folder / "signoff").mkdir()

    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}"
              for name, cell, internal, switching, leakage in rows]
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")

    totals = classes(rows)
    figures = {f"{name}_power_mw": value * 1e3 for name, value in totals.items()}
    figures["macro_power_mw"] += STATED_MW
    figures["power_mw"] = sum(figures.values())
    figures["internal_power_mw"] = sum(row[2] for row in rows) * 1e3
    figures["switching_power_mw"] = sum(row[3] for row in rows) * 1e3
    figures["leakage_power_mw"] = sum(row[4] for row in rows) * 1e3
    figures["workload_ns"] = 1000.0
    report = {"name": "rmc_lane", "figures": figures, "checks": {"power": {"notes": []}}}
    (folder / "report.json").write_text(json.dumps(report))

    (folder / "cells.lib").write_text(CELLS)
    (folder / "power" / "macro0.lib").write_text(MACRO)
    libraries = " ".join(f'"{path}"' for path in (folder / "cells.lib", folder / "power" / "macro0.lib"))
    (folder / "power" / "power.tcl").write_text(f"set ::so::libs [list {libraries}]\nread_db x.odb\n")
    (folder / "activity" / "activity.tcl").write_text(activity_text())
    (folder / "activity" / "run.log").write_text("SIGNOFF clock clk 1.000000 1000\n\n- done\n")
    (folder / "layout" / "final.v").write_text(NETLIST)
    (folder / "signoff" / "rmc_lane.toml").write_text('include = ["signoff/rmc_lane.limits.toml"]\ndesign = "x.json"\n')
    (folder / "signoff" / "rmc_lane.limits.toml").write_text(f"[power]\nmacro_mw.ram_a = {STATED_MW}\n")


def run_table(folder, *extra):
    return subprocess.run([sys.executable, str(TABLE), str(folder), "lane", "--root", str(folder), *extra],
                          capture_output=True, text=True)


@pytest.fixture
def run(tmp_path):
    write_run(tmp_path)
    return tmp_path


# GOOD RUN
def test_good_run_adds_up(run):
    result = run_table(run, "--csv", str(run / "out.csv"))
    assert result.returncode == 0, result.stderr
    values = {(table, row, column): value for table, row, column, value in csv.reader(open(run / "out.csv"))}
    assert values[("units", "total", "Total")] == "4.168"
    assert values[("units", "input", "By fan-out")] == "1"
    assert values[("units", "repair", "Combinational")] == "0.001"
    assert values[("units", "clock tree", "Clock")] == "0.050"
    assert values[("units", "filler and tap", "Cells")] == "1"
    assert values[("macros", MACRO_NAME, "Clock pins")] == "2.000"
    assert values[("macros", MACRO_NAME, "Stated")] == "2.000"
    assert values[("gates", GATE_NAME, "Enabled cycles")] == "30"
    assert values[("gates", GATE_NAME, "Gated edges")] == "30"
    assert values[("gates", MACRO_NAME, "Rising edges")] == "1,000"
    assert values[("gates", MACRO_NAME, "Clock pins not enabled (mW)")] == "1.980"
    assert values[("macros", "total", "Total")] == "4.100"
    assert values[("busy", "input", "Per symbol")] == "1,138"
    assert ".. csv-table:: Power by unit and class in mW" in result.stdout


# BAD RUNS
def edit(relative, old, new):
    def apply(folder):
        path = folder / relative
        text = path.read_text()
        assert old in text, f"{old!r} not in {path}"
        path.write_text(text.replace(old, new, 1))
    return apply


def cut_after(relative, start):
    def apply(folder):
        path = folder / relative
        text = path.read_text()
        assert start in text, f"{start!r} not in {path}"
        path.write_text(text[:text.index(start)])
    return apply


def every(*changes):
    def apply(folder):
        for change in changes:
            change(folder)
    return apply


def remove(relative):
    return lambda folder: (folder / relative).unlink()


def rewrite_rows(change):
    def apply(folder):
        rows = [list(row) for row in ROWS]
        change(rows)
        for path in folder.iterdir():
            if path.is_dir():
                for child in sorted(path.rglob("*"), reverse=True):
                    child.unlink() if child.is_file() else child.rmdir()
                path.rmdir()
            else:
                path.unlink()
        write_run(folder, [tuple(row) for row in rows])
    return apply


def edit_report(change):
    def apply(folder):
        path = folder / "report.json"
        report = json.loads(path.read_text())
        change(report)
        path.write_text(json.dumps(report))
    return apply


def raise_internal(rows):
    rows[0][2] = 3.0e-3


def add_row(rows):
    rows.append(["u_input.extra", "NAND_X", 1.0e-6, 0.0, 0.0])


# Each case breaks one input and names the words that the tool must stop with.
CASES = {
    "missing instances.tsv": (remove("power/instances.tsv"), "missing"),
    "missing column": (edit("power/instances.tsv", "\ttotal_w", ""), "expected the columns"),
    "short row": (edit("power/instances.tsv", "\tFILLER_X\t0.0", "\tFILLER_X"), "columns, expected"),
    "unparsed path": (edit("power/instances.tsv", "rebuffer1\t", "rebuffer1 .x\t"), "can't parse the instance path"),
    "power not a number": (edit("power/instances.tsv", "FILLER_X\t0.0", "FILLER_X\tnan?"), "not a number"),
    "no instances": (lambda folder: (folder / "power/instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"), "lists no instance"),
    "missing figure": (edit_report(lambda report: report["figures"].pop("leakage_power_mw")), "has no leakage_power_mw"),
    "unreadable report": (edit("report.json", "{", "[", ), "report.json"),
    "unparsed activity line": (edit("activity/activity.tcl", 'set "::so::activity(clk)" {2e+09 0.5}',
                                    'set "::so::activity(clk)" {2e+09}'), "can't parse"),
    "activity not a number": (edit("activity/activity.tcl", "{2e+09 0.5}", "{2e+09 half}"), "can't parse"),
    "activity without its loop": (cut_after("activity/activity.tcl", "foreach "), "no loop that applies"),
    "empty activity": (lambda folder: (folder / "activity/activity.tcl").write_text("foreach {x} {} {}\n"),
                       "holds no activity"),
    "missing macro pin activity": (edit("activity/activity.tcl", "u_macro.ce_in)", "u_macro.ce_x)"),
                                   "no activity for u_buffer"),
    "missing busy pin activity": (edit("activity/activity.tcl", "u_feed_gate", "u_food_gate"),
                                  "no activity for u_output.u_feed_gate"),
    "no workload clock": (edit("activity/run.log", "SIGNOFF clock", "SIGNOFF clack"), "one workload clock line"),
    "unparsed workload clock": (edit("activity/run.log", "1.000000 1000", "1.000000 many"), "can't parse"),
    "workload length": (edit("activity/run.log", "1.000000 1000", "1.000000 900"), "do not make the workload"),
    "no library list": (edit("power/power.tcl", "set ::so::libs", "set ::so::other"), "names no libraries"),
    "unreadable limits": (edit("signoff/rmc_lane.limits.toml", "[power]", "[power"), "rmc_lane.limits.toml"),
    "unbalanced cell library": (edit("cells.lib", "  cell (AND_X) {", "  cell (AND_X) {{"), "unbalanced"),
    "unbalanced macro library": (edit("power/macro0.lib", "cell(ram_a) {", "cell(ram_a) {{"), "unbalanced"),
    "unknown capacitance unit": (edit("power/macro0.lib", "(1,pf)", "(1,yf)"), "capacitive_load_unit"),
    "unknown voltage unit": (edit("power/macro0.lib", '"1V"', '"1 volt"'), "can't read the unit"),
    "unknown bus type": (edit("power/macro0.lib", "bus_type : ram_a_ADDRESS", "bus_type : ram_b"), "unknown type"),
    "slew-dependent table": (edit("power/macro0.lib", 'values ("1.0, 1.0")', 'values ("1.0, 2.0")'), "depends on slew"),
    "table without values": (edit("power/macro0.lib", 'values ("0.01, 0.01")', 'index_2 ("1")'), "has no values"),
    "condition": (edit("power/macro0.lib", '"(! (ce_in) )"', '"(ce_in & clk)"'), "can't evaluate the condition"),
    "cell in no library": (rewrite_rows(add_row), "is in no library"),
    "class figures": (edit_report(lambda report: report["figures"].update(clock_power_mw=0.5)), "clock cells add up"),
    "total power": (edit_report(lambda report: report["figures"].update(power_mw=5.0)), "the units add up"),
    "macro parts": (rewrite_rows(raise_internal), "instances.tsv has 3.1000 mW"),
    "stated power": (edit("signoff/rmc_lane.limits.toml", "macro_mw.ram_a = 2.0", "macro_mw.ram_b = 2.0"),
                     "the units add up"),
    "macro figure": (edit_report(lambda report: report["figures"].update(macro_power_mw=3.0)), "the macros add up"),
    "no library group": (edit("power/macro0.lib", "library(ram_a)", "librari(ram_a)"), "one library group"),
    "netlist instance": (edit("layout/final.v", " BUF_X rebuffer1 ", " BUF_X rebuffer2 "),
                         "instances that instances.tsv lacks"),
    "two modules": (edit("layout/final.v", "endmodule", "endmodule\nmodule other (a);\nendmodule"), "one flat module"),
    "cut netlist": (edit("layout/final.v", "endmodule", "ram_a"), "ends early"),
    "positional connection": (edit("layout/final.v", "(.A(in_a),\n    .B(in_a),", "(in_a, in_a,"), "expected '.'"),
    "bad connection": (edit("layout/final.v", ".B(in_a)", ".B(#)"), "can't read a connection"),
    "stray token": (edit("layout/final.v", " FILLER_X", " ) FILLER_X"), "unexpected ')'"),
    "unknown pin": (edit("layout/final.v", ".B(in_a)", ".C(in_a)"), "no direction for pin C"),
    "unequal assign": (edit("layout/final.v", " FILLER_X", " assign n1 = {n2, n2};\n FILLER_X"), "unequal widths"),
    "unpaired macro clock": (every(edit("power/macro0.lib", "pin(ce_in)", "pin(ren_in)"),
                                   edit("power/macro0.lib", "(! (ce_in) )", "(! (ren_in) )"),
                                   edit("power/macro0.lib", "pin(rd_out)", "pin(wen_in) {\n        direction : input;\n    }\n    pin(rd_out)"),
                                   edit("activity/activity.tcl", "u_macro.ce_in)", "u_macro.ren_in)"),
                                   edit("layout/final.v", ".ce_in(in_a)", ".ren_in(in_a)")),
                             "can't pair clock pin clk"),
    "gate without marked pins": (edit("cells.lib", "clock_gate_out_pin : true;", ""), "marks no clock"),
}


@pytest.mark.parametrize("case", CASES)
def test_bad_input_fails(run, case):
    breaks, words = CASES[case]
    breaks(run)
    result = run_table(run)
    assert result.returncode != 0, f"{case}: passed\n{result.stdout[-2000:]}"
    assert words in result.stderr, f"{case}: {result.stderr}"


# INSTANCE CONFIGURATIONS
def write_project(root):
    (root / "designs").mkdir()
    (root / "signoff").mkdir()
    (root / "rtl").mkdir()
    (root / "rtl" / "top.sv").write_text("module top;\n  lane u_lane0 ();\n  lane u_lane1 ();\nendmodule\n")
    design = {"top": "lane", "bench": {"top": "tb", "files": ["rtl/top.sv"], "instance": "dut.u_lane0"}}
    (root / "designs" / "lane.json").write_text(json.dumps(design, indent=2))
    (root / "signoff" / "lane.toml").write_text('include = ["signoff/lane.limits.toml"]\ndesign = "designs/lane.json"\n')


def run_instances(root, instance):
    return subprocess.run([sys.executable, str(INSTANCES), "--design", "designs/lane.json", "--config",
                           "signoff/lane.toml", "--instance", instance, "--out-dir", "build/power"],
                          cwd=root, capture_output=True, text=True)


def test_instance_configuration(tmp_path):
    write_project(tmp_path)
    result = run_instances(tmp_path, "lane1=dut.u_lane1")
    assert result.returncode == 0, result.stderr
    config = (tmp_path / "build/power/lane_lane1.toml").read_text()
    assert 'design = "build/power/lane_lane1.json"' in config
    assert 'include = ["signoff/lane.limits.toml"]' in config
    design = json.loads((tmp_path / "build/power/lane_lane1.json").read_text())
    assert design["bench"]["instance"] == "dut.u_lane1"


INSTANCE_CASES = {
    "instance the bench lacks": (lambda root: None, "lane7=dut.u_lane7", "no bench file instantiates u_lane7"),
    "no bench instance": (edit("designs/lane.json", '"instance"', '"unit"'), "lane1=dut.u_lane1", "no bench instance"),
    "no design line": (edit("signoff/lane.toml", "design =", "# design ="), "lane1=dut.u_lane1", "one design line"),
    "bad instance argument": (lambda root: None, "dut.u_lane1", "expected NAME=PATH"),
    "unreadable design": (edit("designs/lane.json", "{", "[", ), "lane1=dut.u_lane1", "can't read designs/lane.json"),
}


@pytest.mark.parametrize("case", INSTANCE_CASES)
def test_bad_instance_fails(tmp_path, case):
    write_project(tmp_path)
    breaks, instance, words = INSTANCE_CASES[case]
    breaks(tmp_path)
    result = run_instances(tmp_path, instance)
    assert result.returncode != 0, f"{case}: passed"
    assert words in result.stderr, f"{case}: {result.stderr}"


# POWER COMPARE
def test_power_compare_refuses_a_file_without_its_tables(tmp_path):
    import subprocess
    good = tmp_path / "good.csv"
    good.write_text("table,row,column,value\nfigures,power_mw,Value,1.0\nunits,total,Total,1.0\n"
                    "macros,total,Total,0.5\n")
    bad = tmp_path / "bad.csv"
    bad.write_text("table,row,column,value\nfigures,power_mw,Value,1.0\n")
    script = Path(__file__).with_name("power_compare.py")
    ok = subprocess.run([sys.executable, str(script), str(good), str(good), "--level", "x",
                         "--runs", "a", "b"], capture_output=True, text=True)
    assert ok.returncode == 0, ok.stderr
    assert '"power_mw", "1.000", "1.000", "+0.000"' in ok.stdout
    refused = subprocess.run([sys.executable, str(script), str(good), str(bad), "--level", "x",
                              "--runs", "a", "b"], capture_output=True, text=True)
    assert refused.returncode == 1
    assert "no units table" in refused.stderr
