import hashlib
import shutil
import subprocess

import pytest

from isonzo.changes import (ChangeList, ChangeListError, check_start, insert_cell_line, move_loads_line,
                            read_changes, remove_cell_line, remove_fill_line, resize_line, sha256_file,
                            swap_pins_line)

# Names with the characters that Tcl treats specially
LOADS = ["u_sram_0/A_ADDR[0]", "u_ff_1/D", "rst_n", "u_a$b/D", "u_x\\y/A"]

ROUND_1 = [
    remove_fill_line(10.08, 22.68, 12.0, 26.46),
    insert_cell_line("isonzo_1_1", "sg13g2_buf_4", "rst_n", "isonzo_net_1_1", 10.08, 22.68, "R0", LOADS),
    resize_line("u_drv", "sg13g2_buf_8"),
]
ROUND_2 = [
    insert_cell_line("isonzo_2_1", "sg13g2_dlygate4sd3_1", "data[3]", "isonzo_net_2_1", 100.32, 3.78, "MX",
                     ["u_cap/D"]),
    move_loads_line("isonzo_net_2_1", ["u_cap_b/D"]),
    swap_pins_line("u_and", "A", "B"),
    remove_cell_line("u_old_buf"),
]


@pytest.fixture
def start_db(tmp_path):
    path = tmp_path / "start.odb"
    path.write_bytes(b"start database of the change-list tests\n" * 100)
    return path


def write(path, sha, rounds):
    changes = ChangeList(path, sha)
    for number, lines in rounds:
        changes.round_begin(number)
        for line in lines:
            changes.add(line)
        changes.round_end(number)
    return changes


def test_sha256_of_the_start(start_db):
    assert sha256_file(start_db) == hashlib.sha256(start_db.read_bytes()).hexdigest()


def test_header_and_start_line(tmp_path, start_db):
    sha = sha256_file(start_db)
    write(tmp_path / "changes.tcl", sha, [(1, ROUND_1)]).close()
    lines = (tmp_path / "changes.tcl").read_text().splitlines()
    assert lines[0].startswith("#")
    assert "generated" in lines[0].lower() and "isonzo" in lines[0]
    calls = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    assert calls[0] == f"isonzo::start {sha}"


def test_rounds_are_bracketed(tmp_path, start_db):
    write(tmp_path / "changes.tcl", sha256_file(start_db), [(1, ROUND_1), (2, ROUND_2)]).close()
    calls = [line for line in (tmp_path / "changes.tcl").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    assert calls == (["isonzo::start " + sha256_file(start_db), "isonzo::round_begin 1"] + ROUND_1 +
                     ["isonzo::round_end 1", "isonzo::round_begin 2"] + ROUND_2 + ["isonzo::round_end 2"])
    changes = read_changes(tmp_path / "changes.tcl")
    assert changes.start_sha256 == sha256_file(start_db)
    assert changes.rounds == {1: ROUND_1, 2: ROUND_2}


def test_edit_outside_a_round_is_refused(tmp_path, start_db):
    changes = ChangeList(tmp_path / "changes.tcl", sha256_file(start_db))
    with pytest.raises(ChangeListError):
        changes.add(resize_line("u_drv", "sg13g2_buf_8"))
    changes.close()


def test_cut_after_the_best_round(tmp_path, start_db):
    path = tmp_path / "changes.tcl"
    changes = write(path, sha256_file(start_db), [(1, ROUND_1), (2, ROUND_2)])
    changes.cut_after_round(1)
    text = path.read_text()
    assert text.rstrip().endswith("isonzo::round_end 1")
    assert "round_begin 2" not in text and ROUND_2[0] not in text
    assert read_changes(path).rounds == {1: ROUND_1}

    # The run can go on after the cut, and its next round follows round 1.
    changes.round_begin(2)
    changes.add(ROUND_2[2])
    changes.round_end(2)
    changes.close()
    assert read_changes(path).rounds == {1: ROUND_1, 2: [ROUND_2[2]]}


def test_replay_refuses_another_start(tmp_path, start_db):
    path = tmp_path / "changes.tcl"
    write(path, sha256_file(start_db), [(1, ROUND_1)]).close()
    changes = read_changes(path)
    check_start(changes, start_db)

    other = tmp_path / "other.odb"
    other.write_bytes(start_db.read_bytes() + b"one more byte")
    with pytest.raises(ChangeListError):
        check_start(changes, other)


def test_reader_refuses_an_open_round(tmp_path, start_db):
    path = tmp_path / "changes.tcl"
    write(path, sha256_file(start_db), [(1, ROUND_1)]).close()
    text = path.read_text().replace("isonzo::round_end 1\n", "")
    path.write_text(text)
    with pytest.raises(ChangeListError):
        read_changes(path)


TCL_RECORDER = r"""
namespace eval isonzo {}
foreach name {start round_begin round_end remove_fill insert_cell remove_cell resize move_loads swap_pins} {
    proc isonzo::$name args [format {
        puts "call %s"
        foreach word $args { puts "arg [binary encode hex [encoding convertto utf-8 $word]]" }
    } $name]
}
source [lindex $argv 0]
"""

LIST_ARGUMENT = {"insert_cell": 7, "move_loads": 1}


def tcl_calls(tmp_path, path):
    """Source the change list in tclsh with recording procedures; returns [(command, [arguments])]."""
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is needed to source the change list"
    recorder = tmp_path / "recorder.tcl"
    recorder.write_text(TCL_RECORDER)
    output = subprocess.run([tclsh, str(recorder), str(path)], capture_output=True, text=True, check=True).stdout
    calls = []
    for line in output.splitlines():
        kind, value = line.split(" ", 1) if " " in line else (line, "")
        if kind == "call":
            calls.append((value, []))
        else:
            calls[-1][1].append(bytes.fromhex(value).decode())
    return calls


def tcl_list(tmp_path, text):
    tclsh = shutil.which("tclsh")
    script = tmp_path / "split.tcl"
    script.write_text('foreach item [lindex $argv 0] { puts [binary encode hex [encoding convertto utf-8 $item]] }')
    output = subprocess.run([tclsh, str(script), text], capture_output=True, text=True, check=True).stdout
    return [bytes.fromhex(line).decode() for line in output.splitlines()]


def test_change_list_sources_as_tcl(tmp_path, start_db):
    path = tmp_path / "changes.tcl"
    sha = sha256_file(start_db)
    write(path, sha, [(1, ROUND_1), (2, ROUND_2)]).close()
    calls = tcl_calls(tmp_path, path)
    assert [name for name, _ in calls] == ["start", "round_begin", "remove_fill", "insert_cell", "resize", "round_end",
                                           "round_begin", "insert_cell", "move_loads", "swap_pins", "remove_cell",
                                           "round_end"]
    assert calls[0][1] == [sha]
    name, arguments = calls[3]
    assert arguments[:7] == ["isonzo_1_1", "sg13g2_buf_4", "rst_n", "isonzo_net_1_1", "10.08", "22.68", "R0"]
    assert tcl_list(tmp_path, arguments[LIST_ARGUMENT[name]]) == LOADS
    name, arguments = calls[7]
    assert arguments[2] == "data[3]" and arguments[5] == "3.78" and arguments[6] == "MX"
    assert [float(value) for value in calls[2][1]] == [10.08, 22.68, 12.0, 26.46]
    assert calls[9][1] == ["u_and", "A", "B"]
