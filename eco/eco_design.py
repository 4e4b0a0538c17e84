"""Design description of the patched RTL

Points the design's files at the patched copy, and takes the bench's extra plusargs and runs for
the patched RTL from the bench file of eco/ where there is one.
"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('design')
parser.add_argument('bench', nargs='?')
parser.add_argument('--rtl', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

design = json.load(open(args.design))
design['files'] = [name.replace('rtl/', args.rtl.rstrip('/') + '/', 1) for name in design['files']]


def tests_of(run):
    for word in run.split():
        if word.startswith('+test='):
            return word[len('+test='):].split(',')
    return []


# Add the patched RTL's plusargs to every run, then its own runs. The sign-off takes at most twelve
# runs, so a run whose tests continue those of a release run takes that run's place.
if args.bench:
    bench = json.load(open(args.bench))
    extra = ' '.join(bench.get('plusargs', []))
    runs = list(design['bench']['plusargs'])
    for run in bench.get('runs', []):
        tests = tests_of(run)
        base = [index for index, old in enumerate(runs) if tests_of(old) and tests[:len(tests_of(old))] == tests_of(old)]
        if base:
            print('eco: run "%s" takes the place of "%s"' % (run, runs[base[0]]))
            runs[base[0]] = run
        else:
            runs.append(run)
    design['bench']['plusargs'] = [(run + ' ' + extra).strip() for run in runs]
    print('eco: bench runs %d, each with "%s"' % (len(runs), extra))

json.dump(design, open(args.out, 'w'), indent=2)
