# ===========================================================================
# test_region_check.py  Region and site check on small placed designs
# ===========================================================================

import json
import os
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOORPLAN = os.path.join(REPO, "flow", "floorplan.py")
REGION_CHECK = os.path.join(REPO, "flow", "region_check.py")
MACRO_SITES = os.path.join(REPO, "flow", "macro_sites.py")

# One held cell for every region, because the floorplan refuses a region
# that holds nothing
HELD = {
    "card[0].link.u_ebr":                       ("DP16KD",     "card0",   "X2/Y27/EBR0"),
    "card[1].link.u_ebr":                       ("DP16KD",     "card1",   "X2/Y11/EBR1"),
    "front[2].demod.u_dsp":                     ("MULT18X18D", "card2",   "X2/Y37/MULT18_0"),
    "card[3].link.u_ebr":                       ("DP16KD",     "card3",   "X2/Y47/EBR2"),
    "card[4].link.u_ebr":                       ("DP16KD",     "card4",   "X97/Y27/EBR0"),
    "front[5].demod.u_dsp":                     ("MULT18X18D", "card5",   "X97/Y11/MULT18_1"),
    "card[6].link.u_ebr":                       ("DP16KD",     "card6",   "X97/Y37/EBR1"),
    "card[7].link.u_ebr":                       ("DP16KD",     "card7",   "X97/Y47/EBR3"),
    "beam[0].unit.u_datapath.u_mult_iwc.u_dsp": ("MULT18X18D", "beam0",   "X53/Y10/MULT18_4"),
    "beam[1].stream.mem.0.0":                   ("DP16KD",     "beam1",   "X75/Y22/EBR3"),
    "beam[2].stream.mem.0.0":                   ("DP16KD",     "beam2",   "X44/Y46/EBR2"),
    "beam[3].unit.u_datapath.u_mult_qws.u_dsp": ("MULT18X18D", "beam3",   "X70/Y34/MULT18_5"),
    "generator.u_table.u_ebr":                  ("DP16KD",     "centre",  "X60/Y58/EBR0"),
    "host.prefetch.u_ebr":                      ("DP16KD",     "readout", "X100/Y70/EBR1"),
}

# A block RAM of no group is bound to its site but held in no region
FREE = {"estimator.table.u_ebr": ("DP16KD", "X10/Y94/EBR0")}


def design(moves=None, drop=()):
    """Flattened module with every macro at its site; moves gives new bels."""
    moves = moves or {}
    cells = {}
    for name, (kind, _region, site) in HELD.items():
        cells[name] = (kind, site)
    cells.update(FREE)
    module = {"cells": {}}
    for name, (kind, site) in cells.items():
        if name in drop:
            continue
        module["cells"][name] = {"type": kind, "attributes": {"NEXTPNR_BEL": moves.get(name, site)},
                                 "connections": {}}
    module["cells"]["host.port.state_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X90/Y60/SLICEA"}, "connections": {}}
    return {"modules": {"bf_top": module}}


def site_table(extra=(), drop=(), sites=None):
    sites = sites or {}
    rows = [(name, sites.get(name, site), region) for name, (_kind, region, site) in HELD.items()]
    rows += [(name, site, "-") for name, (_kind, site) in FREE.items()]
    rows += list(extra)
    lines = ["# cell\tsite\tregion"]
    lines += ["\t".join(row) for row in rows if row[0] not in drop]
    return "\n".join(lines) + "\n"


def write(folder, name, text):
    path = folder / name
    path.write_text(text if isinstance(text, str) else json.dumps(text))
    return str(path)


def region_check(design_path, sites):
    environment = dict(os.environ, MACRO_SITES=sites)
    return subprocess.run([sys.executable, REGION_CHECK, FLOORPLAN, design_path], cwd=REPO,
                          env=environment, capture_output=True, text=True)


# ---- region check -----------------------------------------------------------

def test_all_in_box_and_on_site_passes(tmp_path):
    result = region_check(write(tmp_path, "placed.json", design()),
                          write(tmp_path, "sites.txt", site_table()))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip().endswith(
        "14 held cells, 0 outside their region, 15 bound cells, 0 off their site: PASS")


def test_no_table_in_box_passes(tmp_path):
    result = region_check(write(tmp_path, "placed.json", design()), "none")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "14 held cells, 0 outside their region, 0 bound cells" in result.stdout


def test_held_cell_outside_box_fails(tmp_path):
    # card0 spans rows 26 to 58, so row 20 is outside it
    placed = design(moves={"card[0].link.u_ebr": "X2/Y20/EBR0"})
    result = region_check(write(tmp_path, "placed.json", placed), "none")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "card[0].link.u_ebr at x 2, y 20, outside card0 (1, 26, 30, 58)" in result.stdout
    assert "1 outside their region" in result.stdout
    assert result.stdout.strip().endswith("FAIL")


def test_held_cell_outside_box_fails_with_table(tmp_path):
    placed = design(moves={"beam[2].stream.mem.0.0": "X44/Y22/EBR2"})
    result = region_check(write(tmp_path, "placed.json", placed),
                          write(tmp_path, "sites.txt", site_table()))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "beam[2].stream.mem.0.0 at x 44, y 22, outside beam2" in result.stdout
    assert "beam[2].stream.mem.0.0 at X44/Y22/EBR2, bound to X44/Y46/EBR2" in result.stdout


def test_bound_cell_off_site_fails(tmp_path):
    # Still inside beam1, but not at the site of the table
    placed = design(moves={"beam[1].stream.mem.0.0": "X78/Y22/EBR0"})
    result = region_check(write(tmp_path, "placed.json", placed),
                          write(tmp_path, "sites.txt", site_table()))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "beam[1].stream.mem.0.0 at X78/Y22/EBR0, bound to X75/Y22/EBR3" in result.stdout
    assert "0 outside their region, 15 bound cells, 1 off their site: FAIL" in result.stdout


def test_free_cell_off_site_fails(tmp_path):
    placed = design(moves={"estimator.table.u_ebr": "X12/Y94/EBR1"})
    result = region_check(write(tmp_path, "placed.json", placed),
                          write(tmp_path, "sites.txt", site_table()))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "estimator.table.u_ebr at X12/Y94/EBR1, bound to X10/Y94/EBR0" in result.stdout


def test_table_cell_not_in_design_fails(tmp_path):
    table = site_table(extra=[("beam[0].stream.mem.9.9", "X55/Y22/EBR3", "beam0")])
    result = region_check(write(tmp_path, "placed.json", design()),
                          write(tmp_path, "sites.txt", table))
    assert result.returncode != 0
    assert "1 cells of" in result.stderr
    assert "are not in the design, first beam[0].stream.mem.9.9" in result.stderr


def test_design_cell_missing_from_table_fails(tmp_path):
    table = site_table(drop=["host.prefetch.u_ebr"])
    result = region_check(write(tmp_path, "placed.json", design()),
                          write(tmp_path, "sites.txt", table))
    assert result.returncode != 0
    assert "floorplan: host.prefetch.u_ebr has no site in" in result.stderr


def test_table_site_outside_box_fails(tmp_path):
    table = site_table(sites={"card[4].link.u_ebr": "X60/Y27/EBR0"})
    placed = design(moves={"card[4].link.u_ebr": "X60/Y27/EBR0"})
    result = region_check(write(tmp_path, "placed.json", placed),
                          write(tmp_path, "sites.txt", table))
    assert result.returncode != 0
    assert "floorplan: site X60/Y27/EBR0 of card[4].link.u_ebr lies outside card4" in result.stderr


def test_missing_design_bel_fails(tmp_path):
    placed = design(moves={"card[7].link.u_ebr": ""})
    result = region_check(write(tmp_path, "placed.json", placed), "none")
    assert result.returncode != 0
    assert "held cell card[7].link.u_ebr has no placed bel" in result.stderr


# ---- site table writer ------------------------------------------------------

def macro_sites(design_path, out_path):
    return subprocess.run([sys.executable, MACRO_SITES, design_path, out_path, "--source", "test design",
                           "--floorplan", FLOORPLAN], cwd=REPO, capture_output=True, text=True)


def test_writer_refuses_held_cell_outside_box(tmp_path):
    placed = design(moves={"host.prefetch.u_ebr": "X53/Y22/EBR2"})
    out_path = tmp_path / "sites.txt"
    result = macro_sites(write(tmp_path, "placed.json", placed), str(out_path))
    assert result.returncode != 0
    assert "macro_sites: refused, held cells outside their box" in result.stderr
    assert "host.prefetch.u_ebr at X53/Y22/EBR2, outside readout" in result.stderr
    assert not out_path.exists()


def test_writer_table_passes_the_check(tmp_path):
    # Every macro off the sites of HELD but inside its box, so the written
    # table must follow the design and not the test's own table
    moves = {"beam[1].stream.mem.0.0": "X80/Y22/EBR1", "card[6].link.u_ebr": "X99/Y40/EBR2"}
    design_path = write(tmp_path, "placed.json", design(moves=moves))
    out_path = tmp_path / "sites.txt"
    result = macro_sites(design_path, str(out_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "macro_sites: 15 cells written" in result.stdout

    rows = [line.split("\t") for line in out_path.read_text().splitlines() if not line.startswith("#")]
    written = {name: (site, region) for name, site, region in rows}
    assert written["beam[1].stream.mem.0.0"] == ("X80/Y22/EBR1", "beam1")
    assert written["card[6].link.u_ebr"] == ("X99/Y40/EBR2", "card6")
    assert written["estimator.table.u_ebr"] == ("X10/Y94/EBR0", "-")
    assert "host.port.state_TRELLIS_FF_Q" not in written

    result = region_check(design_path, str(out_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip().endswith("15 bound cells, 0 off their site: PASS")


def test_writer_needs_placed_macros(tmp_path):
    placed = design(moves={"beam[0].unit.u_datapath.u_mult_iwc.u_dsp": ""})
    result = macro_sites(write(tmp_path, "placed.json", placed), str(tmp_path / "sites.txt"))
    assert result.returncode != 0
    assert "macro_sites: beam[0].unit.u_datapath.u_mult_iwc.u_dsp has no placed bel" in result.stderr
