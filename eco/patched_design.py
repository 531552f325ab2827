#!/usr/bin/env python3
"""Writes the design file of the patched copy: its sources, include folders and model are taken from the copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('copy', help='folder of the patched copy, which holds its own design.json')
    parser.add_argument('out')
    options = parser.parse_args()

    with open(os.path.join(options.copy, 'design.json')) as handle:
        design = json.load(handle)

    def in_copy(path):
        copied = os.path.join(options.copy, path)
        if not os.path.exists(copied):
            raise SystemExit('patched_design: %s is not in the patched copy' % path)
        return copied

    design['files'] = [in_copy(path) for path in design['files']]
    design['inc'] = [os.path.join(options.copy, path) if os.path.exists(os.path.join(options.copy, path)) else path
                     for path in design.get('inc', [])]
    if 'model' in design:
        design['model'] = in_copy(design['model'])

    with open(options.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


if __name__ == '__main__':
    main()
