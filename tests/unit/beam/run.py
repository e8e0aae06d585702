#!/usr/bin/env python3
# ===========================================================================
# run.py  Lint, simulate and mutate the beam units
# ===========================================================================

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path('build/beam/unit')
HERE = pathlib.Path('tests/unit/beam')

RTL = ['rtl/bf_pkg.sv', 'rtl/common/sync_bit.sv', 'rtl/beam/beam_ram.sv', 'rtl/beam/beam_rom.sv',
       'rtl/beam/beam_mult.sv', 'rtl/beam/beam_datapath.sv', 'rtl/beam/word_feed.sv',
       'rtl/beam/beam_unit.sv',
       'rtl/beam/coef_gen.sv']

# Declares DP16KD to the Yosys reader only
CELLS = 'rtl/beam/beam_cells.sv'
TB = str(HERE / 'tb_beam.sv')
TRAIN_TB = str(HERE / 'tb_word_train.sv')
RULES_TB = str(HERE / 'tb_word_rules.sv')
DESC_TB = str(HERE / 'tb_desc_path.sv')
RELEASE_TB = str(HERE / 'tb_reset_release.sv')
GAP_TB = str(HERE / 'tb_load_gap.sv')
BENCHES = {'tb_word_train': TRAIN_TB, 'tb_word_rules': RULES_TB, 'tb_desc_path': DESC_TB,
           'tb_reset_release': RELEASE_TB, 'tb_load_gap': GAP_TB}

# Descriptor crossing and feed of bf_top
DESC_RTL = ['rtl/common/sync_bit.sv', 'rtl/common/reset_sync.sv', 'rtl/common/cdc_word.sv',
            'rtl/beam/word_feed.sv']

# Descriptor feed alone, for its load spacing check
GAP_RTL = ['rtl/beam/word_feed.sv']

# Feeds and four units behind the reset copies of bf_top
RELEASE_RTL = RTL + ['rtl/common/reset_sync.sv']

# Synthesis view: the EBR and DSP primitives, on this folder's own models
PRIMITIVES = [str(HERE / 'models' / 'dp16kd.sv'), str(HERE / 'models' / 'mult18x18d.sv')]

# name, seed, mode
CASES = [('nominal', 1, 'nominal'), ('nominal_b', 3, 'nominal'), ('stress', 2, 'stress'),
         ('pending', 4, 'pending'), ('reset', 5, 'reset'), ('lost_trailer', 6, 'lost_trailer'),
         ('lost_pending', 7, 'lost_pending')]

# Directed train rules of tb_word_rules, one run each
RULES = ['replaced', 'headless', 'header_slot', 'abort_blocked', 'trailer_mismatch', 'trailer_restart',
         'trailer_gap', 'header_gap', 'late_trailer', 'take_word0']

# Load spacing runs of tb_load_gap. The close-load runs are expected
# failures: word_feed must stop them with its own message.
GAP_PASS = ['spaced', 'before_reset']
GAP_FATAL = ['gap8', 'gap1']
GAP_MESSAGE = 'word_feed: load'

# Runs that fail on the current RTL, with the reason. Each is reported as a
# miss while it ends with its own failing verdict. It fails the suite if it
# passes, so that the list is kept up to date, or if it gives no verdict.
KNOWN_MISSES = {
}

results = []
misses = []
expected_failures = []


def run(command, timeout, log=None):
    """Run a command, return (ok, output). A missing tool or a time-out fails."""
    try:
        proc = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        return False, f'cannot run: {error}'
    except subprocess.TimeoutExpired:
        return False, f'time-out after {timeout} s'
    output = proc.stdout + proc.stderr
    if log:
        (ROOT / log).write_text(output)
    return proc.returncode == 0, output


def run_status(command, timeout, log):
    """Run a command, return (exit status, output). No status if it could not run."""
    try:
        proc = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        return None, f'cannot run: {error}'
    except subprocess.TimeoutExpired:
        return None, f'time-out after {timeout} s'
    output = proc.stdout + proc.stderr
    (ROOT / log).write_text(output)
    return proc.returncode, output


def fatal_result(status, output):
    """A close-load run passes only if word_feed stops it, once, at that load."""
    lines = output.splitlines()
    fired = [index for index, line in enumerate(lines) if GAP_MESSAGE in line]
    marker = [index for index, line in enumerate(lines) if line.startswith('tb_load_gap: load in cycle')]
    if status is None:
        return False, output.strip()
    if len(fired) != 1:
        return False, f'"{GAP_MESSAGE}" seen {len(fired)} times, exit {status}'
    if status == 0:
        return False, f'exit 0 after {lines[fired[0]].strip()}'
    if not marker or marker[0] > fired[0]:
        return False, f'stopped before the close load: {lines[fired[0]].strip()}'
    if any('reached after the close load' in line for line in lines):
        return False, 'stopped after the cycle of the close load'
    if any(line.startswith(('RESULT:', 'ERROR')) for line in lines):
        return False, 'a RESULT or ERROR line was printed'
    message = lines[fired[0]].strip()
    return True, f'{lines[marker[0]].split(": ", 1)[1]}, {message[message.index(GAP_MESSAGE):]}, exit {status}'


def record(name, ok, detail=''):
    results.append((name, ok))
    print(f'{"PASS" if ok else "FAIL"}  {name}{"  " + detail if detail else ""}', flush=True)


def sim_result(output):
    """A simulation passes only on its own PASS line and a zero error count."""
    lines = output.splitlines()
    prefixes = ('tb_beam:', 'tb_word_train:', 'tb_word_rules:', 'tb_desc_path:', 'tb_reset_release:',
                'tb_load_gap:', 'model_check:')
    summary = [line for line in lines if line.startswith(prefixes)]
    verdict = [line for line in lines if line.startswith('RESULT:')]
    ok = bool(verdict) and verdict[-1] == 'RESULT: PASS'
    return ok, (summary[-1] if summary else 'no summary line')


# =============================================================================
# Steps
# =============================================================================

def lint():
    for top in ('beam_unit', 'coef_gen'):
        ok, out = run(['verilator', '--lint-only', '-Wall', '--top-module', top] + RTL, 120)
        # Unused constants of the shared package are not this unit's warnings
        lines = out.splitlines()
        own = [line for line in lines if line.startswith('%Warning') and 'rtl/bf_pkg.sv' not in line]
        own += [line for line in lines if line.startswith('%Error') and 'warning(s)' not in line]
        ran = ok or any('Exiting due to' in line for line in lines)
        record(f'verilator lint {top}', ran and not own, own[0] if own else '')

    # Synthesis view, with the primitives declared by the Yosys cell library
    ok, datdir = run(['yosys-config', '--datdir'], 60)
    cells = f'{datdir.strip()}/ecp5/cells_bb.v'
    ok, out = run(['yosys', '-q', '-p', f'read_slang -v {cells} {CELLS} {" ".join(RTL)} '
                   '--top beam_unit --top coef_gen; hierarchy -check'], 300)
    record('yosys read_slang', ok, out.strip().splitlines()[-1] if not ok and out.strip() else '')


def make_cases():
    for name, seed, mode in CASES:
        command = [sys.executable, str(HERE / 'beam_case.py'), str(BUILD / name), '--seed', str(seed),
                   '--mode', mode]
        ok, out = run(command, 300)
        record(f'case {name}', ok, out.strip().splitlines()[-1] if out.strip() else '')


def verilator_build(name, interp, sources, options=(), top='tb_beam'):
    mdir = BUILD / f'obj_{name}'
    bench = [TB, f'-GINTERP_FILE="{interp}"'] if top == 'tb_beam' else [BENCHES[top]]
    ok, out = run(['verilator', '--binary', '--timing', '-Wno-fatal', '-j', '3',
                   '--top-module', top, '-Mdir', str(mdir)] + list(options) + sources + bench, 900,
                  BUILD / f'build_{name}.log')
    # A port or width mismatch between testbench and design must not pass
    suspect = [line for line in out.splitlines() if line.startswith(('%Warning-PIN', '%Warning-WIDTH'))]
    ok = ok and not suspect
    record(f'verilator build {name}', ok, suspect[0] if suspect else '')
    return mdir / f'V{top}' if ok else None


def simulate(label, command, timeout):
    start = time.time()
    ok, out = run(command, timeout, BUILD / f'{label.replace(" ", "_")}.log')
    passed, summary = sim_result(out)
    record(label, ok and passed, f'{summary}, {time.time() - start:.0f} s')
    return ok and passed


def simulate_fatal(label, command, timeout):
    start = time.time()
    status, out = run_status(command, timeout, BUILD / f'{label.replace(" ", "_")}.log')
    ok, detail = fatal_result(status, out)
    record(label, ok, f'{detail}, {time.time() - start:.0f} s')
    if ok:
        expected_failures.append(label)


def simulate_known_miss(label, command, timeout, reason):
    start = time.time()
    ok, out = run(command, timeout, BUILD / f'{label.replace(" ", "_")}.log')
    passed, summary = sim_result(out)
    verdict = [line for line in out.splitlines() if line.startswith('RESULT:')]
    if ok and passed:
        record(label, False, f'listed in KNOWN_MISSES but passes: {summary}')
    elif ok and verdict and verdict[-1] == 'RESULT: FAIL':
        misses.append(label)
        print(f'MISS  {label}  {summary}, {time.time() - start:.0f} s, {reason}', flush=True)
    else:
        record(label, False, f'no verdict: {summary}')


# name, source, line, faulty line, case that must fail ('word_train' is tb_word_train,
# 'rules:R' is rule R of tb_word_rules, 'desc_path' is tb_desc_path, 'reset_release' is
# tb_reset_release, 'load_gap:R' is run R of tb_load_gap)
MUTANTS = [
    ('feed holds no copy', 'rtl/beam/word_feed.sv', 'if (load) held <= data;', 'held <= data;',
     'word_train'),
    ('feed ignores load in train', 'rtl/beam/word_feed.sv', 'if (load) begin',
     'if (load && !active) begin', 'word_train'),
    ('rotation sign', 'rtl/beam/coef_gen.sv', 'assign ws_negated = -ws_round;',
     'assign ws_negated = ws_round;', 'nominal'),
    ('no trailer recovery', 'rtl/beam/beam_unit.sv',
     'assign trailer_abort = state == ST_TRAILER && !trailer_have && !trailer_loading && !trailer_match &&',
     "assign trailer_abort = 1'b0 &&", 'lost_trailer'),
    ('header slot inverted', 'rtl/beam/beam_unit.sv', 'desc_slot    <= take_desc ? run_slot : !run_slot;',
     'desc_slot    <= take_desc ? !run_slot : run_slot;', 'nominal'),
    ('trailer of any ping', 'rtl/beam/beam_unit.sv', "!trailer_have && trailer_word_r[15:0] == ping_number;",
     "!trailer_have;", 'nominal'),
    ('abort not blocked while loading', 'rtl/beam/beam_unit.sv',
     'assign trailer_abort = state == ST_TRAILER && !trailer_have && !trailer_loading && !trailer_match &&',
     'assign trailer_abort = state == ST_TRAILER && !trailer_have && !trailer_match &&', 'rules:abort_blocked'),
    ('word 0 keeps pending descriptor', 'rtl/beam/beam_unit.sv', "if (desc_first)     pending_valid <= 1'b0;",
     "if (1'b0)           pending_valid <= 1'b0;", 'rules:replaced'),
    ('words taken without word 0', 'rtl/beam/beam_unit.sv',
     "assign desc_last  = desc_valid_r && desc_index_r == 3'd6 && desc_loading && !desc_break;",
     "assign desc_last  = desc_valid_r && desc_index_r == 3'd6;", 'rules:headless'),
    ('header read from written slot', 'rtl/beam/beam_unit.sv',
     'assign header_next  = header_ram[{run_slot, word_count}];',
     'assign header_next  = header_ram[{desc_slot, word_count}];', 'rules:header_slot'),
    ('mismatched trailer loads', 'rtl/beam/beam_unit.sv', 'trailer_loading <= trailer_match;',
     "trailer_loading <= 1'b1;", 'rules:trailer_mismatch'),
    ('descriptor cleared by reset', 'rtl/common/cdc_word.sv', 'if (DATA_RESET) begin : data_reset',
     "if (1'b1) begin : data_reset", 'desc_path'),
    ('new word 0 keeps matched trailer', 'rtl/beam/beam_unit.sv', 'trailer_loading <= trailer_match;',
     'trailer_loading <= trailer_match || trailer_loading;', 'rules:trailer_restart'),
    ('gap keeps trailer train', 'rtl/beam/beam_unit.sv', 'assign trailer_break = trailer_loading && !trailer_first &&',
     "assign trailer_break = 1'b0 &&", 'rules:trailer_gap'),
    ('gap keeps header train', 'rtl/beam/beam_unit.sv',
     'assign desc_break = desc_loading && !desc_first && !(desc_valid_r && desc_index_r == desc_expect);',
     "assign desc_break = 1'b0;", 'rules:header_gap'),
    ('trailer matched in ST_IDLE', 'rtl/beam/beam_unit.sv',
     "assign trailer_match = trailer_valid_r && trailer_index_r == 3'd0 && state != ST_IDLE &&",
     "assign trailer_match = trailer_valid_r && trailer_index_r == 3'd0 &&", 'rules:late_trailer'),
    ('word 0 slot ignores take', 'rtl/beam/beam_unit.sv',
     "header_wr_addr <= {desc_first ? (take_desc ? run_slot : !run_slot) : desc_slot, desc_index_r};",
     "header_wr_addr <= {desc_first ? !run_slot : desc_slot, desc_index_r};", 'rules:take_word0'),
    ('descriptor pending from reset', 'rtl/beam/beam_unit.sv', "      pending_valid <= 1'b0;",
     "      pending_valid <= 1'b1;", 'reset_release'),
    ('load gap check removed', 'rtl/beam/word_feed.sv', 'if (MIN_LOAD_GAP > 0) begin : load_gap_check',
     "if (1'b0) begin : load_gap_check", 'load_gap:gap8'),
    ('load gap one short', 'rtl/beam/word_feed.sv', 'assert (!(load && since_load < MIN_LOAD_GAP))',
     'assert (!(load && since_load < MIN_LOAD_GAP - 1))', 'load_gap:gap8'),
    ('load gap one long', 'rtl/beam/word_feed.sv', 'since_load <= 1;', 'since_load <= 0;',
     'load_gap:spaced'),
    ('load gap checked before reset', 'rtl/beam/word_feed.sv', 'end else if (reset_seen) begin',
     'end else begin', 'load_gap:before_reset'),
]


def mutant_sources(name, source, original, faulty, design=RTL):
    """The sources with one line of one file replaced."""
    file_name = pathlib.Path(source).name
    path = ROOT / BUILD / f'mutant_{name.replace(" ", "_")}' / file_name
    path.parent.mkdir(parents=True, exist_ok=True)
    text = (ROOT / source).read_text()
    if text.count(original) != 1:
        return None
    path.write_text(text.replace(original, faulty))
    return [str(path) if item == source else item for item in design]


def main():
    parser = argparse.ArgumentParser(description='beam unit tests')
    parser.add_argument('--no-icarus', action='store_true', help='skip the slower Icarus run')
    args = parser.parse_args()

    (ROOT / BUILD).mkdir(parents=True, exist_ok=True)
    os.environ.setdefault('TMPDIR', '/tmp')
    for tool in ('verilator', 'iverilog', 'vvp', 'yosys'):
        if shutil.which(tool) is None:
            record(f'tool {tool}', False, 'not installed')

    lint()

    # The testbench reference against the bit-exact model
    ok, out = run([sys.executable, str(HERE / 'model_check.py')], 600, BUILD / 'model_check.log')
    passed, _ = sim_result(out)
    summary = [line for line in out.splitlines() if line.startswith('model_check:')]
    record('reference against bfmodel', ok and passed, summary[-1] if summary else out.strip()[-200:])

    make_cases()

    stress_interp = str(BUILD / 'stress' / 'interp_stress.hex')
    for view, options, extra in (('rtl', (), []), ('synth', ('-DSYNTHESIS',), PRIMITIVES)):
        real = verilator_build(f'{view}_tables', 'rtl/tables/interp.hex', RTL + extra, options)
        stress = verilator_build(f'{view}_stress', stress_interp, RTL + extra, options)
        for name, _, mode in CASES:
            binary = stress if mode == 'stress' else real
            if binary is None:
                record(f'verilator {view} {name}', False, 'no binary')
                continue
            simulate(f'verilator {view} {name}', [str(binary), f'+case={BUILD / name}'], 600)

    # Word trains of word_feed alone
    binary = verilator_build('word_train', '', RTL, top='tb_word_train')
    if binary is None:
        record('verilator word_train', False, 'no binary')
    else:
        simulate('verilator word_train', [str(binary)], 120)

    # Descriptor crossing into its feed, with resets of either side
    binary = verilator_build('desc_path', '', DESC_RTL, top='tb_desc_path')
    if binary is None:
        record('verilator desc_path', False, 'no binary')
    else:
        simulate('verilator desc_path', [str(binary)], 120)

    # Train rules of the beam unit, directed
    binary = verilator_build('word_rules', '', RTL, top='tb_word_rules')
    for rule in RULES:
        label = f'verilator word_rules {rule}'
        if binary is None:
            record(label, False, 'no binary')
        elif f'rules:{rule}' in KNOWN_MISSES:
            simulate_known_miss(label, [str(binary), f'+rule={rule}'], 120, KNOWN_MISSES[f'rules:{rule}'])
        else:
            simulate(label, [str(binary), f'+rule={rule}'], 120)

    # Descriptor strobe in the first cycle after a clk_dp reset, four units
    binary = verilator_build('reset_release', '', RELEASE_RTL, top='tb_reset_release')
    if binary is None:
        record('verilator reset_release', False, 'no binary')
    else:
        simulate('verilator reset_release', [str(binary)], 120)

    # Load spacing of the descriptor feed, in both simulators
    binary = verilator_build('load_gap', '', GAP_RTL, top='tb_load_gap')
    vvp = BUILD / 'tb_load_gap.vvp'
    ok, out = run(['iverilog', '-g2012', '-s', 'tb_load_gap', '-o', str(vvp)] + GAP_RTL + [GAP_TB], 120)
    record('icarus build load_gap', ok, '' if ok else (out.strip().splitlines() or [''])[0])
    for view, command in (('verilator', [str(binary)] if binary else None),
                          ('icarus', ['vvp', '-n', str(vvp)] if ok else None)):
        for name in GAP_PASS + GAP_FATAL:
            label = f'{view} load_gap {name}' + (' expected failure' if name in GAP_FATAL else '')
            if command is None:
                record(label, False, 'no binary')
            elif name in GAP_FATAL:
                simulate_fatal(label, command + [f'+run={name}'], 120)
            else:
                simulate(label, command + [f'+run={name}'], 120)

    # Four-state run
    if not args.no_icarus:
        vvp = BUILD / 'tb_beam.vvp'
        ok, out = run(['iverilog', '-g2012', '-s', 'tb_beam', '-o', str(vvp)] + RTL + [TB], 300)
        errors = [line for line in out.splitlines() if 'error' in line.lower()]
        record('icarus build', ok, (errors or out.strip().splitlines() or [''])[0] if not ok else '')
        if ok:
            simulate('icarus nominal', ['vvp', '-n', str(vvp), f'+case={BUILD / "nominal"}'], 900)

    # The expected-failure check must fail on a feed built without the check
    binary = verilator_build('load_gap_off', '', GAP_RTL, ('-GGAP=0',), top='tb_load_gap')
    vvp = BUILD / 'tb_load_gap_off.vvp'
    ok, out = run(['iverilog', '-g2012', '-s', 'tb_load_gap', '-Ptb_load_gap.GAP=0', '-o', str(vvp)]
                  + GAP_RTL + [GAP_TB], 120)
    record('icarus build load_gap_off', ok, '' if ok else (out.strip().splitlines() or [''])[0])
    for view, command in (('verilator', [str(binary)] if binary else None),
                          ('icarus', ['vvp', '-n', str(vvp)] if ok else None)):
        label = f'{view} load_gap gap8 MIN_LOAD_GAP 0 fails its expected failure'
        if command is None:
            record(label, False, 'no binary')
            continue
        status, out = run_status(command + ['+run=gap8'], 120, BUILD / f'{label.replace(" ", "_")}.log')
        held, detail = fatal_result(status, out)
        ran = status == 0 and 'RESULT: FAIL' in out
        record(label, not held and ran, detail if ran else f'no verdict: {detail}')

    # Each planted fault must be caught
    for name, source, original, faulty, case in MUTANTS:
        design = {'desc_path': DESC_RTL, 'reset_release': RELEASE_RTL, 'load_gap': GAP_RTL}.get(
            case.split(':')[0], RTL)
        sources = mutant_sources(name, source, original, faulty, design)
        if sources is None:
            record(f'mutant {name}', False, 'line to mutate not found')
            continue
        label = f'mutant_{name.replace(" ", "_")}'
        if case == 'word_train':
            binary = verilator_build(label, '', sources, top='tb_word_train')
            command = [str(binary)]
        elif case == 'desc_path':
            binary = verilator_build(label, '', sources, top='tb_desc_path')
            command = [str(binary)]
        elif case == 'reset_release':
            binary = verilator_build(label, '', sources, top='tb_reset_release')
            command = [str(binary)]
        elif case.startswith('rules:'):
            binary = verilator_build(label, '', sources, top='tb_word_rules')
            command = [str(binary), f'+rule={case.split(":", 1)[1]}']
        elif case.startswith('load_gap:'):
            binary = verilator_build(label, '', sources, top='tb_load_gap')
            run_name = case.split(':', 1)[1]
            if binary is not None and run_name in GAP_FATAL:
                status, out = run_status([str(binary), f'+run={run_name}'], 120, BUILD / f'{label}.log')
                held, detail = fatal_result(status, out)
                ran = status is not None and 'RESULT:' in out
                record(f'mutant {name} caught', not held and ran, detail if ran else f'no verdict: {detail}')
                continue
            if binary is not None:
                # A mutant that stops a spaced run must stop it with its own message
                ok, out = run([str(binary), f'+run={run_name}'], 120, BUILD / f'{label}.log')
                survived, summary = sim_result(out)
                fired = [line.strip() for line in out.splitlines() if GAP_MESSAGE in line]
                record(f'mutant {name} caught', not ok and not survived and len(fired) == 1,
                       fired[0] if fired else summary)
                continue
        else:
            binary = verilator_build(label, 'rtl/tables/interp.hex', sources)
            command = [str(binary), f'+case={BUILD / case}']
        if binary is not None:
            ok, out = run(command, 600, BUILD / f'{label}.log')
            survived, summary = sim_result(out)
            record(f'mutant {name} caught', not survived and 'RESULT: FAIL' in out, summary)

    passed = sum(ok for _, ok in results)
    failed = len(results) - passed
    print(f'{passed} passed ({len(expected_failures)} expected failures), {failed} failed, '
          f'{len(misses)} known misses')
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == '__main__':
    sys.exit(main())
