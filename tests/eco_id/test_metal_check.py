"""The metal-only stage's rule check reading (metal_route.py check): a marker on a spliced net counts unless the
unchanged database has the same marker, and a report it can't read, or a missing unchanged report, fails."""
import json
import os
import sys
import types

import pytest

# check needs no database; the module's other steps import odb, which only OpenROAD's Python has.
sys.modules.setdefault("odb", types.ModuleType("odb"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "eco_id"))
import metal_route  # noqa: E402

OLD = """violation type: Min Width
\tsrcs: net:net6859
\tbbox = (115.6910, 42.7680) - (115.7000, 42.7860) on Layer M2
violation type: Metal Spacing
\tsrcs: net:_11522_ net:_22339_
\tbbox = (134.8920, 59.8370) - (134.9100, 59.8520) on Layer M3
"""

NEW = """violation type: Corner Spacing
\tsrcs: net:net389 net:_07982_
\tbbox = (108.4500, 16.8900) - (108.4680, 16.9080) on Layer M3
"""


def run_check(tmp_path, spliced_report, unchanged_report, baseline=True):
    changed = tmp_path / "changed.json"
    changed.write_text(json.dumps({"splice": ["net389", "net6859"]}))
    (tmp_path / "spliced.rpt").write_text(spliced_report)
    (tmp_path / "unchanged.rpt").write_text(unchanged_report)
    out = tmp_path / "check.json"
    arguments = types.SimpleNamespace(changed=str(changed), drc=str(tmp_path / "spliced.rpt"),
                                      baseline=str(tmp_path / "unchanged.rpt") if baseline else None,
                                      nearby=None, out=str(out))
    metal_route.check(arguments)
    return json.loads(out.read_text())


def test_unchanged_markers_are_not_counted(tmp_path):
    result = run_check(tmp_path, OLD, OLD)
    assert result["markers"] == 0
    assert result["known_markers"] == 1
    assert result["nearby"] == []


def test_new_marker_counts(tmp_path):
    result = run_check(tmp_path, OLD + NEW, OLD)
    assert result["markers"] == 1
    assert result["nearby"] == ["_07982_"]


def test_marker_moved_on_a_spliced_net_counts(tmp_path):
    moved = OLD.replace("115.6910, 42.7680", "115.6920, 42.7680")
    assert run_check(tmp_path, moved, OLD)["markers"] == 1


def test_unread_line_fails(tmp_path):
    with pytest.raises(SystemExit, match="unread lines"):
        run_check(tmp_path, OLD + "violation type: Cut Spacing\n\tbbox = (1, 2)\n", OLD)


def test_missing_unchanged_report_fails(tmp_path):
    with pytest.raises(SystemExit, match="needs --baseline"):
        run_check(tmp_path, OLD, OLD, baseline=False)
