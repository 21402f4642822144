#!/usr/bin/env python3
# ============================================================================
# gen_model_params.py
# Package constants to a C++ header
# ============================================================================

import argparse
import ast
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def sized_literal(match):
    width, base, digits = match.group(1), match.group(2).lower(), match.group(3)
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise ValueError(f"unknown bits in literal {match.group(0)}")
    radix = {"h": 16, "d": 10, "b": 2, "o": 8}[base]
    value = int(digits, radix)
    if width and value >= (1 << int(width)):
        raise ValueError(f"literal {match.group(0)} exceeds its width")
    return str(value)


ALLOWED = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Constant, ast.Name,
           ast.Load, ast.Add, ast.Sub, ast.Mult, ast.FloorDiv, ast.Mod,
           ast.LShift, ast.RShift, ast.BitOr, ast.BitAnd, ast.BitXor,
           ast.USub, ast.UAdd, ast.Invert)


def evaluate(expression, known):
    python = re.sub(r"(\d+)?\s*'\s*([hHdDbBoO])\s*([0-9a-fA-F_xXzZ?]+)",
                    sized_literal, expression)
    python = python.replace("mdr_pkg::", "")
    # SystemVerilog integer division truncates, as floor division does for
    # the non-negative operands found in the package.
    python = re.sub(r"(?<![/])/(?![/])", "//", python)
    if re.search(r"[^\w\s()+\-*/%<>|&^~]", python):
        raise ValueError(f"unsupported operator in '{expression}'")
    tree = ast.parse(python.strip(), mode="eval")
    for node in ast.walk(tree):
        if not isinstance(node, ALLOWED):
            raise ValueError(f"unsupported construct in '{expression}'")
        if isinstance(node, ast.Constant) and not isinstance(node.value, int):
            raise ValueError(f"non-integer constant in '{expression}'")
        if isinstance(node, ast.Name) and node.id not in known:
            raise ValueError(f"unknown name '{node.id}' in '{expression}'")
    return eval(compile(tree, "<package>", "eval"), {"__builtins__": {}}, dict(known))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.package, encoding="utf-8") as handle:
        text = strip_comments(handle.read())

    # Function bodies hold no localparam, but their loops would confuse the
    # statement split below, so they are removed first.
    text = re.sub(r"\bfunction\b.*?\bendfunction\b", " ", text, flags=re.S)

    statement = re.compile(
        r"^localparam\s+(?:(?:int\s+unsigned|int|integer|logic|bit)\s*(?:\[[^\]]*\])?\s*)?"
        r"([A-Za-z_]\w*)\s*=\s*(.+)$", re.S)

    known = {}
    order = []
    errors = []
    for raw in text.split(";"):
        body = raw.strip()
        position = body.find("localparam")
        if position < 0:
            continue
        body = body[position:]
        match = statement.match(body)
        if not match:
            errors.append(f"cannot parse: {' '.join(body.split())}")
            continue
        name, expression = match.group(1), " ".join(match.group(2).split())
        try:
            value = evaluate(expression, known)
        except (ValueError, SyntaxError, ZeroDivisionError) as error:
            errors.append(f"{name}: {error}")
            continue
        if name in known:
            errors.append(f"{name}: defined twice")
            continue
        known[name] = value
        order.append(name)

    if errors:
        for line in errors:
            print(f"gen_model_params: {args.package}: {line}", file=sys.stderr)
        sys.exit(1)
    if not order:
        print(f"gen_model_params: {args.package}: no localparam found", file=sys.stderr)
        sys.exit(1)

    width = max(len(name) for name in order)
    lines = [
        "// Generated from rtl/mdr_pkg.sv by scripts/gen_model_params.py; do not edit.",
        "#pragma once",
        "#include <cstdint>",
        "",
    ]
    lines += [f"#define MDR_PARAM_HAS_{name}" for name in order]
    lines += ["", "namespace mdr::params {", ""]
    lines += [f"inline constexpr int64_t {name.ljust(width)} = {known[name]};" for name in order]
    lines += ["", "}  // namespace mdr::params", ""]

    content = "\n".join(lines)
    try:
        with open(args.output, encoding="utf-8") as handle:
            if handle.read() == content:
                return
    except FileNotFoundError:
        pass
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(content)


if __name__ == "__main__":
    main()
