#!/usr/bin/env python3
"""Damaged copies of the change's routed netlist, for the failure runs of the checks that it relies on.

clear-from-clk: the status synchronizer's first stage takes the second stage of a synchronizer on clk
(u_regs.u_reset_sync_reg_seen) in place of the register domain's view of the core reset.
scan-mux-on-test-mode: the scan mux in front of the used spare flop is selected by test_mode, not scan_en.
"""

import argparse
import re
import sys


def pin_net(text, cell, pin):
    match = re.search(re.escape(cell) + r'\s*\((.*?)\);', text, re.S)
    if not match:
        sys.exit(f'no cell {cell}')
    net = re.search(r'\.' + pin + r'\(([^()]*)\)', match.group(1))
    if not net:
        sys.exit(f'no pin {pin} on {cell}')
    return match, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--damage', required=True, choices=['clear-from-clk', 'scan-mux-on-test-mode'])
    parser.add_argument('--spare-mux', help='the used spare mux, for scan-mux-on-test-mode')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.damage == 'clear-from-clk':
        _, source = pin_net(text, r'\u_regs.u_reset_sync_reg_seen.stage_q[1]$_DFF_PN0_ ', 'Q')
        cell, net = pin_net(text, r'\u_regs.u_reset_sync_status.stage_q[0]$_DFF_PN0_ ', 'D')
        replacement = f'.D({source.group(1)})'
    else:
        cell, net = pin_net(text, f' {args.spare_mux} ', 'S')
        replacement = '.S(test_mode)'
    start = cell.start(1) + net.start()
    text = text[:start] + replacement + text[cell.start(1) + net.end():]
    open(args.out, 'w').write(text)
    print(f'{args.damage}: {net.group(0)} made {replacement}')


if __name__ == '__main__':
    main()
