#!/usr/bin/env python3
"""The view comparer on two small hand-written Liberty files and on bad copies of them."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
COMPARER = os.path.join(ROOT, "scripts", "compare_views.py")

VIEW = """library (tiny_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  area : 12.5
  lu_table_template(load_3) {
    variable_1 : total_output_net_capacitance;
    index_1("2.0, 8.0, 32.0");
  }
  cell ("tiny") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("200.0"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("240.0"); }
      }
    }
    bus("d") {
      pin("d[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("-30.0"); }
          fall_constraint(scalar) { values("-25.0"); }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("60.0"); }
          fall_constraint(scalar) { values("55.0"); }
        }
      }
      pin("d[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("58.0"); }
          fall_constraint(scalar) { values("54.0"); }
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_3) {
          index_1("2.0, 8.0, 32.0");
          values("410.0, 418.0, 450.0");
        }
        rise_transition(load_3) {
          values("12.0, 20.0, 52.0");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "d[0]";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(load_3) {
          values("80.0, 86.0, 110.0");
        }
      }
    }
  }
}
"""

Q_DELAYS = '          values("410.0, 418.0, 450.0");'


def variant(text, old, new):
    if old not in text:
        raise SystemExit(f"test setup: '{old}' is not in the view")
    return text.replace(old, new)


def cases():
    shifted = variant(VIEW, Q_DELAYS, '          values("410.0, 468.0, 450.0");')
    in_ns = VIEW.replace('time_unit : "1ps";', 'time_unit : "1ns";')
    for number in ("200.0", "240.0", "-30.0", "-25.0", "60.0", "55.0", "58.0", "54.0",
                   "410.0, 418.0, 450.0", "12.0, 20.0, 52.0", "80.0, 86.0, 110.0"):
        in_ns = in_ns.replace(f'"{number}"', '"' + ", ".join(f"{float(value) / 1000:g}" for value in number.split(",")) + '"')
    other_index = variant(VIEW, '          index_1("2.0, 8.0, 32.0");\n          values("410',
                          '          index_1("2.0, 8.0, 40.0");\n          values("410')
    one_hold_less = variant(VIEW, """        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("58.0"); }
          fall_constraint(scalar) { values("54.0"); }
        }
""", "")
    no_hold = VIEW.replace("hold_rising", "setup_falling")
    conditioned = variant(VIEW, 'timing_type : rising_edge;', 'timing_type : rising_edge;\n        when : "test_mode";')
    other_sense = variant(VIEW, "        timing_sense : positive_unate;\n        timing_type : combinational;",
                          "        timing_sense : non_unate;\n        timing_type : combinational;")
    truncated = VIEW[:len(VIEW) // 2]
    no_semicolon = variant(VIEW, "pin(\"q\") {", "pin(\"q\") {\n      direction output;")

    # name, view text, options, exit code, a line of the output
    return [
        ("same", VIEW, [], 0, "largest difference 0.00 ps, 0 arcs and tables not compared"),
        ("shifted by 50 ps", shifted, [], 0, "rising_edge              delay            1"),
        ("shifted, at its point", shifted, [], 0, "q from clk rising_edge, cell_rise at total_output_net_capacitance=8 (418.00 against 468.00)"),
        ("shifted, over the limit", shifted, ["--max-difference", "10"], 1, "FAIL largest difference 50.00 ps is over 10 ps"),
        ("shifted, within a wider limit", shifted, ["--max-difference", "60"], 0, "largest difference 50.00 ps"),
        ("shifted, not judged", shifted, ["--max-difference", "10", "--report-only", "rising_edge"], 0,
         "largest difference 0.00 ps, 0 arcs and tables not compared, rising_edge not judged"),
        ("not judged, unknown type", VIEW, ["--report-only", "falling_edge"], 2, "ERROR --report-only names falling_edge"),
        ("time unit of ns", in_ns, ["--max-difference", "0.001"], 0, "largest difference 0.00 ps"),
        ("unequal indices", other_index, [], 0, "tables with unequal indices, not compared: 1"),
        ("unequal indices, limited", other_index, ["--max-uncompared", "0"], 1, "FAIL 1 arcs and tables not compared"),
        ("arc in one file only", one_hold_less, [], 0, "arcs only in the reference: 1"),
        ("arc in one file only, limited", one_hold_less, ["--max-uncompared", "0"], 1, "FAIL 1 arcs and tables not compared"),
        ("arc type missing", no_hold, [], 2, "ERROR no hold_rising arc in"),
        ("condition", conditioned, [], 0, "arcs only in the view: 1"),
        ("condition ignored", conditioned, ["--ignore-conditions"], 0, "largest difference 0.00 ps, 0 arcs and tables not compared"),
        ("timing sense", other_sense, [], 0, "arcs compared whose timing_sense differs: 1"),
        ("truncated", truncated, [], 2, "is not closed"),
        ("attribute without colon", no_semicolon, [], 2, "ERROR"),
        ("not Liberty", "this is not a Liberty file\n", [], 2, "ERROR"),
    ]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        reference = os.path.join(folder, "reference.lib")
        with open(reference, "w") as file:
            file.write(VIEW)
        runs = cases()
        runs.append(("missing file", None, [], 2, "No such file"))
        for name, text, options, code, line in runs:
            view = os.path.join(folder, "view.lib")
            if text is None:
                view = os.path.join(folder, "absent.lib")
            else:
                with open(view, "w") as file:
                    file.write(text)
            done = subprocess.run([sys.executable, COMPARER, reference, view, *options], capture_output=True, text=True)
            output = done.stdout + done.stderr
            good = done.returncode == code and line in output
            passed += good
            failed += not good
            print(f"{'pass' if good else 'FAIL'} {name}: exit {done.returncode} (wanted {code})")
            if not good:
                print(f"    wanted a line with '{line}'")
                print("\n".join("    " + text for text in output.splitlines()[-15:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
