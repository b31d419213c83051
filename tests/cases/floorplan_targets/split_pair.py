#!/usr/bin/env python3
"""Writes a copy of a layout's DEF with a flop put between a synchronizer pair.

The failing case of the floorplan check's synchronizer_pairs item: the scan
chain goes from u_pix_reset_sync.meta to another flop X and from X on to
the stage that meta feeds, and X's old neighbours are joined. Only the
NETS connections change; the check reads connections, not wires.
usage: split_pair.py DEF_IN DEF_OUT
"""
import re
import sys

META = r'u_pix_reset_sync.meta$_DFF_P_'


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS')
    body = text[start:end]
    # Each net statement runs from "- name" to its semicolon
    statements = re.split(r'(?m)^(?=\s*- )', body)
    nets = {}
    order = []
    for index, statement in enumerate(statements):
        match = re.match(r'\s*- (\S+)', statement)
        if match:
            nets[match.group(1)] = index
            order.append(match.group(1))
    pin_net = {}
    for name in order:
        head = statements[nets[name]].split('+')[0]
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            pin_net[(inst.replace('\\', ''), pin)] = name

    def loads(net, pin):
        head = statements[nets[net]].split('+')[0]
        return [i.replace('\\', '') for i, p in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head) if p == pin]

    meta_q = pin_net[(META, 'Q')]
    fed = loads(meta_q, 'SCD')
    if len(fed) != 1:
        sys.exit(f'split_pair: {META} drives {len(fed)} SCD pins directly, 1 expected')
    fed = fed[0]
    # X: a flop with plain links on both sides, away from the pair
    chosen = None
    for (inst, pin), net in sorted(pin_net.items()):
        if pin != 'SCD' or inst in (META, fed) or 'meta' in inst:
            continue
        drivers = [i for (i, p), n in pin_net.items() if n == net and p == 'Q']
        if len(drivers) != 1 or (inst, 'Q') not in pin_net:
            continue
        after = loads(pin_net[(inst, 'Q')], 'SCD')
        if len(after) == 1 and after[0] not in (META, fed) and 'meta' not in after[0]:
            chosen = (inst, net, pin_net[(inst, 'Q')], after[0])
            break
    if chosen is None:
        sys.exit('split_pair: no flop with plain scan links found')
    inst, before_net, own_net, after = chosen

    def escaped(name):
        return re.sub(r'([\[\]])', r'\\\1', name)

    def move(pin_inst, from_net, to_net):
        token = re.compile(r'\(\s*' + re.escape(escaped(pin_inst)) + r'\s+SCD\s*\)')
        statement = statements[nets[from_net]]
        if not token.search(statement):
            sys.exit(f'split_pair: {pin_inst} SCD not on {from_net}')
        statements[nets[from_net]] = token.sub('', statement, count=1)
        statement = statements[nets[to_net]]
        match = re.match(r'(\s*- \S+)', statement)
        statements[nets[to_net]] = match.group(1) + f' ( {escaped(pin_inst)} SCD )' + statement[match.end():]

    move(fed, meta_q, own_net)        # X's Q now feeds the second stage
    move(inst, before_net, meta_q)    # meta's Q now feeds X
    move(after, own_net, before_net)  # X's old neighbours are joined
    with open(target, 'w') as out:
        out.write(text[:start] + ''.join(statements) + text[end:])
    print(f'split_pair: {inst} put between {META} and {fed}')


if __name__ == '__main__':
    main()
