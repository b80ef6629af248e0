"""New DRC markers against the start's, matched by rule and location. These need no
routed design and run with the unit tests."""

import subprocess
import sys
from pathlib import Path

import pytest

from isonzo.compare import CompareError, compare_drc, main

ROOT = Path(__file__).resolve().parents[2]

_DATABASE = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <description>DRC</description>
 <categories>
  <category><name>M1.b</name><description>Metal1 space</description></category>
  <category><name>M2.a</name><description>Metal2 width</description></category>
 </categories>
 <cells><cell><name>pktbuf</name></cell></cells>
 <items>
{items}
 </items>
</report-database>
"""

_ITEM = """  <item><tags/><category>'{rule}'</category><cell>pktbuf</cell><visited>false</visited>
   <multiplicity>1</multiplicity><values><value>edge-pair: ({shape})</value></values></item>"""


def _write(path: Path, markers) -> Path:
    items = "\n".join(_ITEM.format(rule=rule, shape=shape) for rule, shape in markers)
    path.write_text(_DATABASE.format(items=items))
    return path


START = [("M1.b", "10.5,20;10.5,21.2/10.62,20;10.62,21.2"), ("M2.a", "100,4;100.1,4/100,5;100.1,5")]


def test_same_markers_pass(tmp_path):
    start = _write(tmp_path / "start.lyrdb", START)
    # the same markers in another order, one written with more digits
    result = _write(tmp_path / "result.lyrdb", [START[1], ("M1.b", "10.5000,20;10.5,21.2/10.62,20;10.62,21.2")])
    assert compare_drc(start, result) == []
    assert main(["drc", str(start), str(result)]) == 0


def test_new_marker_fails(tmp_path):
    start = _write(tmp_path / "start.lyrdb", START)
    result = _write(tmp_path / "result.lyrdb", START + [("M1.b", "200,20;200,21/200.1,20;200.1,21")])
    problems = compare_drc(start, result)
    assert len(problems) == 1 and "M1.b" in problems[0] and "200.000" in problems[0]
    assert main(["drc", str(start), str(result)]) == 1


def test_moved_marker_and_other_rule_fail(tmp_path):
    start = _write(tmp_path / "start.lyrdb", START)
    moved = _write(tmp_path / "moved.lyrdb", [("M1.b", "10.6,20;10.6,21.2/10.72,20;10.72,21.2"), START[1]])
    other = _write(tmp_path / "other.lyrdb", [("M2.a", START[0][1]), START[1]])
    assert len(compare_drc(start, moved)) == 1
    assert len(compare_drc(start, other)) == 1


def test_repeated_marker_counts(tmp_path):
    start = _write(tmp_path / "start.lyrdb", START)
    result = _write(tmp_path / "result.lyrdb", START + [START[0]])
    assert len(compare_drc(start, result)) == 1


def test_unreadable_database_is_an_error(tmp_path):
    start = _write(tmp_path / "start.lyrdb", START)
    broken = tmp_path / "broken.lyrdb"
    broken.write_text("<report-database><items><item>")
    with pytest.raises(CompareError):
        compare_drc(start, broken)
    done = subprocess.run([sys.executable, "-m", "isonzo.compare", "drc", str(start), str(tmp_path / "missing.lyrdb")],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert done.returncode == 2
