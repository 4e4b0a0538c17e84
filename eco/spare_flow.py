"""Run the metal-only ECO until the changed nets route clean

Each attempt maps the patch onto the spares, connects them on the routed database, routes the
changed nets with every other wire held, splices and checks the result. A spare whose pins the
route could not reach without a violation is left out of the next attempt, because the wires
that the start layout ran over it are held.
"""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def say(text):
    print('spare_flow: ' + text, flush=True)


def run(command, log, env, may_fail=False):
    say('running %s' % ' '.join(command[-2:]) if len(command) > 2 else ' '.join(command))
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 and may_fail:
        return False
    if result.returncode != 0:
        tail = Path(log).read_text(errors='replace').splitlines()[-15:]
        print('\n'.join(tail))
        sys.exit('spare_flow: %s failed, see %s' % (command[-1], log))
    return True


def violations(report, changed):
    """Violations of the router's check that name a changed net, as (type, nets, box)"""
    found = []
    if not Path(report).exists():
        sys.exit('spare_flow: no check report %s' % report)
    text = Path(report).read_text()
    for block in text.split('violation type: ')[1:]:
        kind = block.splitlines()[0].strip()
        nets = {name.replace('\\', '') for name in re.findall(r'net:(\S+)', block)}
        box = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', block)
        if not box:
            sys.exit('spare_flow: unparsed violation in %s: %s' % (report, block[:200]))
        if nets & changed:
            found.append((kind, sorted(nets), tuple(float(value) for value in box.groups())))
    return found


def slow_nets(report, netlist, net_map):
    """Patch nets with a pin over the slew or load limit in the timing report"""
    sys.path.insert(0, str(Path(__file__).parent))
    import netsim
    text = Path(report).read_text()
    if '\nmax slew\n' not in text and 'max slew violations 0,' not in text:
        sys.exit('spare_flow: no slew section in %s' % report)
    # pins of the limit sections, whose rows start with a pin name
    pins = [line.split()[0].replace('\\', '') for line in text.splitlines()
            if 'VIOLATED' in line and '/' in line.split()[0]]
    _, _, instances = netsim.read_netlist(str(netlist))
    net_of_pin = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            net_of_pin[name + '/' + pin] = net
    ours = {}
    for line in Path(net_map).read_text().splitlines():
        patch_net, layout_net = line.split()
        ours.setdefault(layout_net, patch_net)
    slow = []
    for pin in pins:
        net = net_of_pin.get(pin)
        if net in ours and ours[net] not in slow:
            slow.append(ours[net])
    return slow


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--layout-command', required=True, help='command that runs a layout script, the script last')
    parser.add_argument('--attempts', type=int, default=10)
    parser.add_argument('--feedback-seed', help='nets to buffer from the start, as a development run\'s timing found them')
    parser.add_argument('--walled', help='spares known to have pins that the route cannot reach, left out from the start')
    parser.add_argument('--reach', type=float, default=3.0, help='um around a spare within which a violation counts as its own')
    parser.add_argument('map_args', nargs=argparse.REMAINDER, help='-- then the arguments of spare_patch.py')
    args = parser.parse_args()

    import os
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    excluded_file = out / 'excluded_spares.txt'
    excluded_file.write_text(Path(args.walled).read_text() if args.walled else '')
    feedback_file = out / 'feedback.txt'
    feedback_file.write_text(Path(args.feedback_seed).read_text() if args.feedback_seed else '')
    layout = shlex.split(args.layout_command)
    env = dict(os.environ)
    env.update({'ECO_CONNECT': str(out / 'spare_connect.tcl'), 'ECO_PATCHED': str(out / 'patched'),
                'ECO_ROUTED': str(out / 'routed'), 'ECO_PNR': str(out)})
    here = Path(__file__).parent
    map_args = [value for value in args.map_args if value != '--']

    for attempt in range(1, args.attempts + 1):
        say('attempt %d, %d spares left out' % (attempt, len(excluded_file.read_text().split())))
        run([sys.executable, str(here / 'spare_patch.py')] + map_args + ['--exclude', str(excluded_file), '--feedback', str(feedback_file),
            '--tcl', str(out / 'spare_connect.tcl'), '--report', str(out / 'spare_report.txt'),
            '--netlist-out', str(out / 'spare_patch.v')], out / 'map.log', env)
        run(layout + [str(here / 'spare_eco.tcl')], out / 'connect.log', env)
        if not run(layout + [str(here / 'spare_route.tcl')], out / 'route.log', env, may_fail=True):
            # pins with no way in: leave out their spares or the fill slots of their new cells
            walled = set(re.findall(r'No access point for (\S+?)/', Path(out / 'route.log').read_text()))
            if not walled:
                sys.exit('spare_flow: the route failed, see %s' % (out / 'route.log'))
            fills = {}
            for line in (out / 'spare_report.txt').read_text().splitlines():
                parts = line.split(',')
                if len(parts) >= 7 and parts[0].startswith('eco_buf'):
                    fills[parts[0]] = parts[2]
            blamed = sorted(fills.get(name, name) for name in walled)
            say('pins without access on %s; leaving out %s' % (' '.join(sorted(walled)), ' '.join(blamed)))
            with open(excluded_file, 'a') as handle:
                handle.write(''.join(name + '\n' for name in blamed))
            continue
        run([sys.executable, str(here / 'def_splice.py'), str(out / 'patched.def'), str(out / 'routed.def'),
             '--nets', str(out / 'patched.nets'), '--out', str(out / 'final.def')], out / 'splice.log', env)
        run(layout + [str(here / 'spare_finish.tcl')], out / 'finish.log', env)

        changed = set((out / 'patched.nets').read_text().split())
        left = violations(out / 'final_drc.rpt', changed)
        say('attempt %d: %d violations on changed nets' % (attempt, len(left)))
        if not left:
            # Time the result, and buffer the nets over their slew limits in the next attempt
            run(layout + [str(here / 'spare_timing.tcl')], out / 'timing.log', dict(env, ECO_DEF=str(out / 'final.def'),
                ECO_TIMING=str(out / 'timing.rpt'), ECO_CELLS=str(out / 'spare_cells.txt')))
            slow = slow_nets(out / 'timing.rpt', out / 'final.v', out / 'spare_nets.txt')
            head = (out / 'timing.rpt').read_text().splitlines()[:3]
            say('attempt %d: %s; %d patch nets over the slew or load limit' % (attempt, '; '.join(head), len(slow)))
            if not slow or attempt == args.attempts:
                (out / 'attempts.txt').write_text('%d\n' % attempt)
                return
            with open(feedback_file, 'a') as handle:
                handle.write(''.join('buffer %s\n' % net for net in slow))
            say('buffering ' + ' '.join(slow))
            continue
        # used spares, and the fill cells that new cells replaced, by place
        places = {}
        for line in (out / 'spare_report.txt').read_text().splitlines():
            parts = line.split(',')
            if len(parts) == 8 and parts[0].startswith('spare_'):
                places[parts[0]] = (float(parts[4]), float(parts[5]))
            elif len(parts) >= 7 and parts[0].startswith('eco_buf'):
                places[parts[2]] = (float(parts[3]), float(parts[4]))
        blamed = set()
        for kind, nets, (x1, y1, x2, y2) in left:
            say('  %s on %s at (%.2f, %.2f)' % (kind, ' '.join(nets), x1, y1))
            for spare, (x, y) in places.items():
                # a spare cell is at most 12 um wide and one row high from its origin
                if x - args.reach <= x2 and x1 <= x + 12 + args.reach and y - args.reach <= y2 and y1 <= y + 2.72 + args.reach:
                    blamed.add(spare)
        if not blamed:
            sys.exit('spare_flow: the violations lie near no used spare, so leaving spares out cannot cure them')
        say('leaving out ' + ' '.join(sorted(blamed)))
        with open(excluded_file, 'a') as handle:
            handle.write(''.join(name + '\n' for name in sorted(blamed)))
    sys.exit('spare_flow: violations left after %d attempts' % args.attempts)


if __name__ == '__main__':
    main()
