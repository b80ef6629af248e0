"""Fault operators for Python sources and Tcl constraints."""

from __future__ import annotations

import ast
import io
import re
import tokenize
from dataclasses import dataclass


@dataclass(frozen=True)
class Site:
    operator: str
    line: int
    start: int
    end: int
    replacement: str


@dataclass(frozen=True)
class Operator:
    name: str
    language: str
    text: str
    caught_by: str


# Python operators, found on the syntax tree
PYTHON = [
    Operator("compare_flip", "python", "< <= > >= swap their boundary, == and != swap, in and not in swap", "unit"),
    Operator("arithmetic_swap", "python", "binary + and - swap, * and / swap, += and -= swap", "unit"),
    Operator("boolean_swap", "python", "and and or swap", "unit"),
    Operator("negate_condition", "python", "the test of an if, elif, while or conditional expression is negated", "unit"),
    Operator("constant_off_by_one", "python", "an integer literal n becomes n + 1", "unit"),
    Operator("drop_statement", "python", "a one-line call, assignment or raise becomes pass", "unit"),
    Operator("return_value", "python", "a returned value becomes None", "unit"),
    Operator("min_max_swap", "python", "min() and max() swap", "unit"),
    Operator("bool_constant", "python", "True and False swap", "unit"),
    Operator("loop_control", "python", "break and continue swap", "unit"),
]

# Tcl and SDC operators, found by pattern on one command line
TCL = [
    Operator("derate_to_unity", "tcl", "a set_timing_derate factor becomes 1.00", "sdc"),
    Operator("slower_clock", "tcl", "a clock period grows by a quarter, a -divide_by grows by one", "sdc"),
    Operator("budget_down", "tcl", "a port budget fraction of the period falls by 0.10", "sdc"),
    Operator("hold_budget_up", "tcl", "a -min port delay grows by 0.5 ns", "sdc"),
    Operator("uncertainty_down", "tcl", "a set_clock_uncertainty value is halved", "sdc"),
    Operator("limit_loosen", "tcl", "a set_max_transition, set_max_capacitance or set_max_fanout limit grows by half", "sdc"),
    Operator("load_down", "tcl", "a set_load value is halved", "sdc"),
    Operator("drop_add_delay", "tcl", "a -add_delay option is removed", "none"),
    Operator("case_flip", "tcl", "a set_case_analysis value 0 and 1 swap", "none"),
    Operator("tcl_min_max_swap", "tcl", "min() and max() swap inside expr", "none"),
]

OPERATORS = {operator.name: operator for operator in PYTHON + TCL}

_COMPARE = {
    ast.Lt: ("<", "<="), ast.LtE: ("<=", "<"), ast.Gt: (">", ">="), ast.GtE: (">=", ">"),
    ast.Eq: ("==", "!="), ast.NotEq: ("!=", "=="), ast.In: ("in", "not in"), ast.NotIn: ("not in", "in"),
}
_ARITHMETIC = {ast.Add: ("+", "-"), ast.Sub: ("-", "+"), ast.Mult: ("*", "/"), ast.Div: ("/", "*")}
_DROPPABLE = (ast.Assign, ast.AugAssign, ast.AnnAssign, ast.Raise, ast.Delete)


def python_sites(source: str) -> list[Site]:
    tree = ast.parse(source)
    lines = source.splitlines()
    tokens = [token for token in tokenize.generate_tokens(io.StringIO(source).readline)
              if token.type in (tokenize.OP, tokenize.NAME)]
    finder = _PythonFinder(lines, tokens)
    finder.visit(tree)
    return sorted(set(finder.sites), key=lambda s: (s.line, s.start, s.operator, s.end, s.replacement))


class _PythonFinder(ast.NodeVisitor):
    def __init__(self, lines: list[str], tokens: list[tokenize.TokenInfo]):
        self.lines = lines
        self.tokens = tokens
        self.sites: list[Site] = []

    # positions
    def _column(self, line: int, byte_offset: int) -> int:
        # ast counts UTF-8 bytes, tokenize and str slicing count characters
        return len(self.lines[line - 1].encode()[:byte_offset].decode(errors="replace"))

    def _start(self, node) -> tuple[int, int]:
        return node.lineno, self._column(node.lineno, node.col_offset)

    def _end(self, node) -> tuple[int, int]:
        return node.end_lineno, self._column(node.end_lineno, node.end_col_offset)

    def _one_line(self, node) -> bool:
        return node.lineno == node.end_lineno

    def _tokens_between(self, after, before, words) -> list[tokenize.TokenInfo]:
        return [token for token in self.tokens if after <= token.start and token.end <= before and token.string in words]

    def _add(self, operator: str, line: int, start: int, end: int, replacement: str) -> None:
        self.sites.append(Site(operator, line, start, end, replacement))

    def _add_node(self, operator: str, node, replacement: str) -> None:
        if self._one_line(node):
            line, start = self._start(node)
            self._add(operator, line, start, self._end(node)[1], replacement)

    def _text(self, node) -> str:
        line, start = self._start(node)
        return self.lines[line - 1][start:self._end(node)[1]]

    # annotations and f-strings carry no logic worth a fault
    def visit_arg(self, node):
        pass

    def visit_AnnAssign(self, node):
        if node.value is not None:
            self._drop(node)
            self.visit(node.value)

    def visit_FunctionDef(self, node):
        for default in node.args.defaults + [d for d in node.args.kw_defaults if d is not None]:
            self.visit(default)
        for decorator in node.decorator_list:
            self.visit(decorator)
        self._body(node.body)

    visit_AsyncFunctionDef = visit_FunctionDef

    def visit_JoinedStr(self, node):
        pass

    def _body(self, body) -> None:
        for index, statement in enumerate(body):
            if index == 0 and isinstance(statement, ast.Expr) and isinstance(statement.value, ast.Constant):
                continue
            self.visit(statement)

    def visit_ClassDef(self, node):
        self._body(node.body)

    # statements
    def _drop(self, node) -> None:
        if self._one_line(node):
            self._add_node("drop_statement", node, "pass")

    def visit_Expr(self, node):
        if isinstance(node.value, ast.Call):
            self._drop(node)
        self.generic_visit(node)

    def generic_visit(self, node):
        if isinstance(node, _DROPPABLE):
            self._drop(node)
        super().generic_visit(node)

    def visit_AugAssign(self, node):
        self._drop(node)
        swap = _ARITHMETIC.get(type(node.op))
        if swap:
            for token in self._tokens_between(self._end(node.target), self._start(node.value), {swap[0] + "="}):
                self._add("arithmetic_swap", token.start[0], token.start[1], token.end[1], swap[1] + "=")
        self.visit(node.target)
        self.visit(node.value)

    def visit_Return(self, node):
        if node.value is not None and not (isinstance(node.value, ast.Constant) and node.value.value is None):
            self._add_node("return_value", node.value, "None")
        self.generic_visit(node)

    def visit_Break(self, node):
        self._add_node("loop_control", node, "continue")

    def visit_Continue(self, node):
        self._add_node("loop_control", node, "break")

    def _negate(self, test) -> None:
        if isinstance(test, ast.UnaryOp) and isinstance(test.op, ast.Not):
            self._add_node("negate_condition", test, self._text(test.operand) if self._one_line(test) else "")
        elif self._one_line(test):
            self._add_node("negate_condition", test, f"not ({self._text(test)})")

    def visit_If(self, node):
        self._negate(node.test)
        self.generic_visit(node)

    visit_While = visit_If
    visit_IfExp = visit_If

    # expressions
    def visit_Compare(self, node):
        operands = [node.left] + node.comparators
        for index, op in enumerate(node.ops):
            swap = _COMPARE.get(type(op))
            if not swap:
                continue
            words = {"not", "in"} if isinstance(op, (ast.In, ast.NotIn)) else {swap[0]}
            found = self._tokens_between(self._end(operands[index]), self._start(operands[index + 1]), words)
            if found and found[0].start[0] == found[-1].end[0]:
                self._add("compare_flip", found[0].start[0], found[0].start[1], found[-1].end[1], swap[1])
        self.generic_visit(node)

    def visit_BinOp(self, node):
        swap = _ARITHMETIC.get(type(node.op))
        if swap:
            for token in self._tokens_between(self._end(node.left), self._start(node.right), {swap[0]}):
                self._add("arithmetic_swap", token.start[0], token.start[1], token.end[1], swap[1])
        self.generic_visit(node)

    def visit_BoolOp(self, node):
        word = "and" if isinstance(node.op, ast.And) else "or"
        other = "or" if word == "and" else "and"
        for left, right in zip(node.values, node.values[1:]):
            for token in self._tokens_between(self._end(left), self._start(right), {word}):
                self._add("boolean_swap", token.start[0], token.start[1], token.end[1], other)
        self.generic_visit(node)

    def visit_Constant(self, node):
        if isinstance(node.value, bool):
            self._add_node("bool_constant", node, str(not node.value))
        elif isinstance(node.value, int):
            self._add_node("constant_off_by_one", node, str(node.value + 1))

    def visit_Call(self, node):
        if isinstance(node.func, ast.Name) and node.func.id in ("min", "max"):
            self._add_node("min_max_swap", node.func, "max" if node.func.id == "min" else "min")
        self.generic_visit(node)


# Tcl
_NUMBER = r"(?<![\w.$])(\d+(?:\.\d+)?)(?![\w.])"


def _format(value: float, like: str) -> str:
    if "." not in like and float(value).is_integer():
        return str(int(value))
    decimals = max(2, len(like.partition(".")[2]))
    return f"{value:.{decimals}f}"


def _code_part(line: str) -> str:
    # a trailing ;# comment is not part of the command
    return line.split(";#", 1)[0]


def tcl_sites(source: str) -> list[Site]:
    sites = []
    for number, line in enumerate(source.splitlines(), start=1):
        if line.lstrip().startswith("#"):
            continue
        code = _code_part(line)
        for operator, start, end, replacement in _tcl_line(code):
            sites.append(Site(operator, number, start, end, replacement))
    return sorted(set(sites), key=lambda s: (s.line, s.start, s.operator, s.end, s.replacement))


def _numbers(code: str):
    for match in re.finditer(_NUMBER, code):
        yield match.start(1), match.end(1), match.group(1)


def _tcl_line(code: str):
    command = code.strip()

    if command.startswith("set_timing_derate"):
        for start, end, text in _numbers(code):
            if float(text) != 1.0:
                yield "derate_to_unity", start, end, "1.00"

    period = re.search(r"-period\s+" + _NUMBER, code) or re.match(r"\s*set\s+\w*period\s+" + _NUMBER, code)
    if period:
        text = period.group(1)
        yield "slower_clock", period.start(1), period.end(1), _format(float(text) * 1.25, text)
    divide = re.search(r"-divide_by\s+(\d+)", code)
    if divide:
        yield "slower_clock", divide.start(1), divide.end(1), str(int(divide.group(1)) + 1)

    if re.search(r"set_input_delay|set_output_delay|\bbudget\b", code):
        for match in re.finditer(r"(?<![\w.])(0\.\d+)\s*\*", code):
            value = float(match.group(1))
            if value >= 0.15:
                yield "budget_down", match.start(1), match.end(1), _format(value - 0.10, match.group(1))
    if re.search(r"set_input_delay|set_output_delay", code):
        for match in re.finditer(r"-min\s+" + _NUMBER, code):
            text = match.group(1)
            yield "hold_budget_up", match.start(1), match.end(1), _format(float(text) + 0.5, text)

    if command.startswith("set_clock_uncertainty"):
        for start, end, text in _numbers(code):
            if float(text) > 0:
                yield "uncertainty_down", start, end, _format(float(text) / 2, text)

    limit = re.match(r"\s*(set_max_transition|set_max_capacitance|set_max_fanout)\s+" + _NUMBER, code)
    if limit:
        text = limit.group(2)
        value = float(text) * 1.5
        yield "limit_loosen", limit.start(2), limit.end(2), _format(round(value) if "." not in text else value, text)

    load = re.match(r"\s*set_load\s+(?:-\S+\s+)*" + _NUMBER, code)
    if load:
        text = load.group(1)
        if float(text) > 0:
            yield "load_down", load.start(1), load.end(1), _format(float(text) / 2, text)

    for match in re.finditer(r"\s-add_delay\b", code):
        yield "drop_add_delay", match.start(), match.end(), ""

    case = re.search(r"\bset_case_analysis\s+([01])\b", code)
    if case:
        yield "case_flip", case.start(1), case.end(1), "1" if case.group(1) == "0" else "0"

    for match in re.finditer(r"\b(min|max)\(", code):
        yield "tcl_min_max_swap", match.start(1), match.end(1), "max" if match.group(1) == "min" else "min"


def sites(path: str, source: str) -> list[Site]:
    return python_sites(source) if path.endswith(".py") else tcl_sites(source)


def builds(path: str, source: str) -> bool:
    # Tcl has no cheap parse here, so only brace and bracket balance is checked
    if path.endswith(".py"):
        try:
            compile(source, path, "exec")
        except SyntaxError:
            return False
        return True
    return source.count("{") == source.count("}") and source.count("[") == source.count("]")
