"""Tests of flow/views/liberty_order.tcl, which puts the timing() groups of
each Liberty group in order of their text (see its header for why)."""
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "views" / "liberty_order.tcl"

DRIVER = """
source {script}
set f [open [lindex $argv 0]]; set text [read $f]; close $f
puts -nonewline [order_timing_groups $text]
"""

PIN_A_FIRST = """library(x) {
  cell(y) {
    pin("core_rst_n") {
      direction : input;
      timing() {
        related_pin : "fab_clk";
        rise_constraint(scalar) {
          values("249.36739");
        }
      }
      capacitance : 14.2530;
      timing() {
        related_pin : "core_clk";
        rise_constraint(scalar) {
          values("460.71524");
        }
      }
    }
  }
}
"""


def order(tmp_path, text):
    if shutil.which("tclsh") is None:
        pytest.fail("tclsh not found")
    driver = tmp_path / "driver.tcl"
    driver.write_text(DRIVER.format(script=SCRIPT))
    source = tmp_path / "in.lib"
    source.write_text(text)
    return subprocess.run(["tclsh", str(driver), str(source)],
                          capture_output=True, text=True)


def swapped(text):
    """The same text with the two timing() groups the other way round."""
    lines = text.split("\n")
    first, second = lines[4:10], lines[11:17]
    return "\n".join(lines[:4] + second + [lines[10]] + first + lines[17:])


def test_timing_groups_in_order_of_text(tmp_path):
    result = order(tmp_path, PIN_A_FIRST)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert text.index('"core_clk"') < text.index('"fab_clk"')
    # Everything else stays where it stood.
    assert text.split("\n")[10] == "      capacitance : 14.2530;"
    assert sorted(text.split("\n")) == sorted(PIN_A_FIRST.split("\n"))


def test_either_order_gives_one_text(tmp_path):
    other = swapped(PIN_A_FIRST)
    assert other != PIN_A_FIRST
    first = order(tmp_path, PIN_A_FIRST)
    second = order(tmp_path, other)
    assert first.returncode == 0 and second.returncode == 0
    assert first.stdout == second.stdout
    again = order(tmp_path, first.stdout)
    assert again.stdout == first.stdout


@pytest.mark.parametrize("text, message", [
    (PIN_A_FIRST.rsplit("}", 2)[0], "is not closed"),
    (PIN_A_FIRST + "}\n", "was not opened"),
])
def test_unbalanced_text_fails(tmp_path, text, message):
    result = order(tmp_path, text)
    assert result.returncode != 0
    assert message in result.stderr
