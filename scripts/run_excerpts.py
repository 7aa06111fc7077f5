#!/usr/bin/env python3
"""Write excerpts of a release run's sign-off logs, own-check reports and hand-off log into a folder.

Usage: run_excerpts.py RUN COMMIT BUILD HANDOFF_LOG OUT, where BUILD is the release checkout's
build folder and HANDOFF_LOG the output of its make handoff. Each file names the run, the commit
and the log or report that it takes its lines from.
"""
import sys, re, os
run, commit, build, handoff_log, out = sys.argv[1:6]
rel = f"Own check in the release run {run} (make signoff SIGNOFF_FLAGS=--release of commit {commit})"
def lines(p): return open(p).read().splitlines()
files = {}
for lvl in ['pair_slice','far_echo','echo_canceller','pair_slice_eco','echo_canceller_eco']:
    files[f'{lvl}.txt'] = ([f"Sign-off {run}, release run (make signoff SIGNOFF_FLAGS=--release) of commit {commit}, log build/logs/signoff-{lvl}.log"], lines(f'{build}/logs/signoff-{lvl}.log'))
for name, rpt in [('flat_timing','flat_timing.txt'),('flat_timing_eco','eco/flat_timing.txt'),('grid_frozen_eco','eco/grid_frozen.txt'),
                  ('scan_shift','scan_shift.txt'),('scan_shift_eco','eco/scan_shift.txt'),('targets','targets.txt'),('targets_eco','eco/targets.txt'),('xcheck','xcheck.txt')]:
    files[f'{name}.txt'] = ([f"{rel}, report build/own_checks/{rpt}"], lines(f'{build}/own_checks/{rpt}'))
files['capture.txt'] = ([f"{rel}, lines of build/own_checks/capture/capture.log that name the check (the simulator's warning about a missing time unit left out)"],
    [l for l in lines(f'{build}/own_checks/capture/capture.log') if 'capture-check' in l])
files['handshake.txt'] = ([f"{rel}, log build/own_checks/handshake/handshake.log (the simulator's closing lines left out)"],
    [l for l in lines(f'{build}/own_checks/handshake/handshake.log') if not l.startswith('- ')])
files['slice.txt'] = ([f"{rel}, lines of build/logs/own-checks-layout.log that name the slice bench"],
    [l for l in lines(f'{build}/logs/own-checks-layout.log') if l.startswith('slice-check:')])
files['power_sources.txt'] = ([f"{rel}, lines of build/logs/own-checks-layout.log that name the feed points"],
    [l for l in lines(f'{build}/logs/own-checks-layout.log') if l.startswith('power_sources.py:') or l.startswith('power-sources:')])
files['handoff.txt'] = ([f"make handoff in the release run {run}'s checkout (commit {commit}, clean tree), log lines of the hand-off script, its manifest and its constraint reading check"],
    [l for l in lines(handoff_log) if re.match(r'(handoff|check_handoff_sdc|handoff_manifest\.py)[:\s]', l)])
os.makedirs(out, exist_ok=True)
for n,(h,b) in files.items():
    open(f'{out}/{n}','w').write('\n'.join(h+['']+b)+'\n')
