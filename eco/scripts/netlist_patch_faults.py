import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'netlist_patch.py')


def run(command, log):
    with open(log, 'w') as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        return result.returncode, stream.read()


def faulty_edits(edits, fault):
    entries = edits[fault['list']]
    if fault['edit'] == 'drop':
        del entries[fault['index']]
    elif fault['edit'] == 'gate':
        entries[fault['index']]['clock_gate'] = entries[fault['from']]['clock_gate']
    else:
        raise ValueError(f'unknown edit {fault["edit"]}')
    if fault.get('keep_removed'):
        edits['remove'] = []
    return edits


def main():
    parser = argparse.ArgumentParser(description='Faulty plans and edit lists that the netlist patch must refuse.')
    parser.add_argument('--base', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--libs', required=True)
    parser.add_argument('--edits', required=True, help='an edit list that passes its check')
    parser.add_argument('--cases', default='tests/cases')
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    common = ['--base', args.base, '--new', args.new, '--libs', args.libs]

    # each case: its command and the words that its failure must name
    cases = []
    bad_plan = os.path.join(args.cases, 'eco_plan_bank_missing.json')
    cases.append(('plan without one bank', [sys.executable, SCRIPT, *common, '--plan', bad_plan,
                                            '--out', os.path.join(args.out, 'plan_bank_missing')],
                  'still differ after rectification'))
    with open(os.path.join(args.cases, 'eco_edit_faults.json')) as stream:
        faults = json.load(stream)
    for number, fault in enumerate(faults):
        with open(args.edits) as stream:
            edits = faulty_edits(json.load(stream), fault)
        path = os.path.join(args.out, f'edits_fault{number}.json')
        with open(path, 'w') as stream:
            json.dump(edits, stream, indent=1)
        cases.append((fault['name'], [sys.executable, SCRIPT, *common, '--plan', args.plan, '--edits', path,
                                      '--out', os.path.join(args.out, f'fault{number}')], fault['expect']))

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        logs = [os.path.join(args.out, f'case{number}.log') for number in range(len(cases))]
        results = list(pool.map(lambda item: run(item[0][1], item[1]), zip(cases, logs)))
    for (name, _command, expect), (code, text), log in zip(cases, results, logs):
        refused = code != 0 and 'FAIL' in text and expect in text
        if refused:
            passed += 1
            print(f'refused as expected: {name}')
        else:
            failed += 1
            print(f'NOT refused as expected: {name} (exit {code}, "{expect}" not seen), see {log}')
    print(f'{passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
