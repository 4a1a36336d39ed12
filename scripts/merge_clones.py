#!/usr/bin/env python3
# usage: merge_clones.py NETLIST OUT
# Folds each register copy made by the repair step (NAME_cloneN) back into its original when both
# take the same data, clock and scan enable, traced back through buffers, pairs of inverters and
# copies already folded, so that an equivalence proof meets the registers of synthesis again. A
# copy whose inputs differ stays as it is.
import re
import sys

INSTANCE = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+ |[\w$.\[\]]+)[ \t]*\((.*?)\);[ \t]*\n', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)')
CLONE = re.compile(r'^(.*)_clone\d+$')


def net_name(token):
    return token.strip()


def main(source, target):
    text = open(source).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match.span())
        if re.match(r'(BUF|HB)', master) and 'Y' in pins:
            drivers[pins['Y']] = (pins.get('A'), 0)
        elif re.match(r'(INV|CKINV)', master) and 'Y' in pins:
            drivers[pins['Y']] = (pins.get('A'), 1)

    renames = {}

    # a net as the net it follows and whether it is inverted
    def root(net):
        parity = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in renames:
                net = renames[net]
            elif net in drivers:
                net, flip = drivers[net]
                parity ^= flip
            else:
                break
        return net, parity

    # fold until a pass folds nothing, since copies feed copies
    dropped = {}
    while True:
        folded = 0
        for name, (master, pins, span) in instances.items():
            found = CLONE.match(name)
            if name in dropped or not found or not master.startswith('SDF'):
                continue
            original = instances.get(found.group(1))
            if original is None or not original[0].startswith('SDF'):
                continue
            if any(root(pins.get(pin)) != root(original[1].get(pin)) for pin in ('D', 'CLK', 'SE')):
                continue
            renames[pins['QN']] = original[1]['QN']
            dropped[name] = span
            folded += 1
        if not folded:
            break
    kept = sum(1 for name, (master, pins, span) in instances.items()
               if CLONE.match(name) and master.startswith('SDF') and name not in dropped)
    dropped = list(dropped.values())

    # a copy of a copy's output resolves to the original's
    for net in renames:
        final = renames[net]
        while final in renames:
            final = renames[final]
        renames[net] = final

    pieces = []
    start = 0
    for begin, end in sorted(dropped):
        pieces.append(text[start:begin])
        start = end
    pieces.append(text[start:])
    text = ''.join(pieces)

    def rename(match):
        net = net_name(match.group(2))
        if net in renames:
            return '.%s(%s)' % (match.group(1), renames[net] + (' ' if renames[net].startswith('\\') else ''))
        return match.group(0)

    text = PIN.sub(rename, text)
    declaration = re.compile(r'^[ \t]*wire[ \t]+(\\\S+ |[\w$]+)[ \t]*;[ \t]*\n', re.M)
    text = declaration.sub(lambda match: '' if net_name(match.group(1)) in renames else match.group(0), text)
    open(target, 'w').write(text)
    print('merge_clones: %d register copies folded into their originals, %d left as they are' %
          (len(dropped), kept))


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
