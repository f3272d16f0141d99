#!/usr/bin/env python3
import argparse
import json
import sys

# paths under these folders are taken from the copy, every other path from the project
COPIED = ('rtl/', 'tb/')


def moved(path, copy):
    return f'{copy}/{path}' if path.startswith(COPIED) or path in ('rtl', 'tb') else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--copy', required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    copy = arguments.copy.rstrip('/')

    design['files'] = [moved(path, copy) for path in design['files']]
    design['inc'] = [moved(path, copy) for path in design['inc']]
    design['model'] = moved(design['model'], copy)
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [moved(path, copy) for path in bench[key]]

    untouched = [path for path in design['files'] + bench['files'] if not path.startswith(copy + '/')]
    if untouched:
        print(f'not in the copy: {" ".join(untouched)}', file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == '__main__':
    sys.exit(main())
