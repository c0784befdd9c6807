# ----------------------------------------------------------------------------
# katun_model.py  Reference model and egress stream checker
# ----------------------------------------------------------------------------

"""Reference model of Katun-AOE as seen at its ports.

The model follows the Katun-AOE Interface and Programming Model. Beats are
128-bit integers laid out as in its sections 3 and 4. `Model` executes beats
one at a time in arrival order, which is one legal egress order. `check_egress`
takes the ingress beats and the egress beats of a run and decides whether the
egress stream is legal under the ordering rules of section 6.
"""

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Beat layout and codes
# ----------------------------------------------------------------------------

MASK64 = (1 << 64) - 1

ADD, SMAX, UMAX, AND, OR, XOR = range(6)
OPCODE_NAMES = ("ADD", "SMAX", "UMAX", "AND", "OR", "XOR", "RSV6", "RSV7")

DONE, REFUSED, CONFIG_APPLIED, CONFIG_REJECTED = range(4)
STATUS_NAMES = ("DONE", "REFUSED", "CONFIG_APPLIED", "CONFIG_REJECTED")

HASH_SEED, OPCODE_ENABLE, BANK_MAP = range(3)
HASH_SEED_RESET = 0x0000
OPCODE_ENABLE_RESET = 0x3F
BANK_MAP_RESET = 0xFAC688

COUNTERS = 2048
BANKS = 8
BANK_ROWS = 256
TABLE_SETS = 8
LATENCY_BOUND = 512
SWEEP_CYCLES = 1024


def beat(operand=0, tag=0, context=0, counter=0, opcode=0, kind=0, reserved=0):
    """An ingress beat as an integer."""
    return ((operand & MASK64)
            | (tag & 0xFFFFFFFF) << 64
            | (context & 0xFFFF) << 96
            | (counter & 0x7FF) << 112
            | (opcode & 0x7) << 123
            | (kind & 1) << 126
            | (reserved & 1) << 127)


def event(opcode, counter, operand, context=0, tag=0):
    return beat(operand, tag, context, counter, opcode, 0)


def packet(select, value, tag=0, context=0, counter=0):
    return beat(value, tag, context, counter, select, 1)


def response(value, tag, context, counter, opcode, status):
    return ((value & MASK64)
            | (tag & 0xFFFFFFFF) << 64
            | (context & 0xFFFF) << 96
            | (counter & 0x7FF) << 112
            | (opcode & 0x7) << 123
            | (status & 0x3) << 126)


@dataclass(frozen=True)
class Fields:
    value: int
    tag: int
    context: int
    counter: int
    opcode: int
    top: int  # kind bit (ingress) or status (egress), with bit 127 for ingress

    @property
    def kind(self):
        return self.top & 1

    @property
    def status(self):
        return self.top & 3


def fields(word):
    return Fields(word & MASK64, (word >> 64) & 0xFFFFFFFF, (word >> 96) & 0xFFFF,
                  (word >> 112) & 0x7FF, (word >> 123) & 0x7, (word >> 126) & 0x3)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed64(value):
    return value - (1 << 64) if value >> 63 else value


def alu(opcode, counter, operand):
    """New counter value for one of the six opcodes, modulo 2^64."""
    counter &= MASK64
    operand &= MASK64
    if opcode == ADD:
        return (counter + operand) & MASK64
    if opcode == SMAX:
        return counter if signed64(counter) >= signed64(operand) else operand
    if opcode == UMAX:
        return max(counter, operand)
    if opcode == AND:
        return counter & operand
    if opcode == OR:
        return counter | operand
    if opcode == XOR:
        return counter ^ operand
    raise ValueError(f"opcode {opcode} has no arithmetic")


def is_permutation(bank_map):
    return len({(bank_map >> (3 * i)) & 7 for i in range(BANKS)}) == BANKS


def bank_of(bank_map, counter):
    return (bank_map >> (3 * (counter & 7))) & 7


def location(bank_map, counter):
    """Physical (bank, row) of a counter under a bank map."""
    return bank_of(bank_map, counter), (counter >> 3) & 0xFF


def table_set(context, counter, seed):
    """Set index of an event, the XOR of the nine 3-bit slices of {context ^ seed, counter}."""
    word = (((context ^ seed) & 0xFFFF) << 11) | (counter & 0x7FF)
    index = 0
    for slice_number in range(9):
        index ^= (word >> (3 * slice_number)) & 7
    return index


# ----------------------------------------------------------------------------
# Configuration and arrival-order decisions
# ----------------------------------------------------------------------------

@dataclass
class Config:
    hash_seed: int = HASH_SEED_RESET
    opcode_enable: int = OPCODE_ENABLE_RESET
    bank_map: int = BANK_MAP_RESET

    def apply(self, select, value):
        """Status of a configuration packet, applying it when it is legal."""
        if select == HASH_SEED:
            self.hash_seed = value & 0xFFFF
            return CONFIG_APPLIED
        if select == OPCODE_ENABLE:
            self.opcode_enable = value & 0x3F
            return CONFIG_APPLIED
        if select == BANK_MAP:
            if not is_permutation(value & 0xFFFFFF):
                return CONFIG_REJECTED
            self.bank_map = value & 0xFFFFFF
            return CONFIG_APPLIED
        return CONFIG_REJECTED

    def refuses(self, opcode):
        return opcode >= 6 or not (self.opcode_enable >> opcode) & 1


@dataclass
class Decision:
    """What arrival order alone fixes about one beat."""
    index: int
    word: int
    status: int
    location: tuple = None  # physical (bank, row) of a DONE event
    epoch: int = 0          # configuration packets accepted before this beat

    @property
    def fields(self):
        return fields(self.word)

    @property
    def is_packet(self):
        return bool(self.fields.kind)


def decide(words, config=None):
    """Decisions for ingress beats in arrival order. The configuration is updated in place."""
    config = config if config is not None else Config()
    decisions, epoch = [], 0
    for index, word in enumerate(words):
        beat_fields = fields(word)
        if beat_fields.kind:
            status = config.apply(beat_fields.opcode, beat_fields.value)
            decisions.append(Decision(index, word, status, None, epoch))
            epoch += 1
        elif config.refuses(beat_fields.opcode):
            decisions.append(Decision(index, word, REFUSED, None, epoch))
        else:
            decisions.append(Decision(index, word, DONE, location(config.bank_map, beat_fields.counter), epoch))
    return decisions


def expected_response(decision, value=0):
    beat_fields = decision.fields
    return response(value if decision.status == DONE else 0, beat_fields.tag, beat_fields.context,
                    beat_fields.counter, beat_fields.opcode, decision.status)


# ----------------------------------------------------------------------------
# Serial model
# ----------------------------------------------------------------------------

class Model:
    """Counters in physical rows and the configuration, executing beats in arrival order."""

    def __init__(self):
        self.config = Config()
        self.banks = [[0] * BANK_ROWS for _ in range(BANKS)]

    def reset(self):
        self.__init__()

    def mbist(self):
        """A passing memory test leaves every counter at zero and the registers as they were."""
        self.banks = [[0] * BANK_ROWS for _ in range(BANKS)]

    def read(self, counter):
        bank, row = location(self.config.bank_map, counter)
        return self.banks[bank][row]

    def run(self, words):
        """Responses to beats executed one by one in arrival order."""
        responses = []
        for decision in decide(words, self.config):
            value = 0
            if decision.status == DONE:
                bank, row = decision.location
                value = self.banks[bank][row]
                self.banks[bank][row] = alu(decision.fields.opcode, value, decision.fields.value)
            responses.append(expected_response(decision, value))
        return responses


# ----------------------------------------------------------------------------
# Egress stream checker
# ----------------------------------------------------------------------------

class IllegalEgress(Exception):
    pass


@dataclass
class Verdict:
    errors: list = field(default_factory=list)

    @property
    def legal(self):
        return not self.errors


def check_egress(ingress, egress, config=None, banks=None, stop_at_first=True):
    """Judge an egress stream against the ingress beats of the same run.

    Tags must be unique in `ingress`. `banks` gives the physical counter
    values before the first beat (all zero by default).
    """
    verdict = Verdict()

    def error(text):
        verdict.errors.append(text)
        if stop_at_first:
            raise IllegalEgress(text)

    decisions = decide(ingress, config if config is not None else Config())
    by_tag = {}
    for decision in decisions:
        tag = decision.fields.tag
        if tag in by_tag:
            raise ValueError(f"tag {tag:#x} is used twice in the ingress beats")
        by_tag[tag] = decision
    values = [row[:] for row in banks] if banks else [[0] * BANK_ROWS for _ in range(BANKS)]
    waiting = {}  # (context, counter) -> indices of DONE events still unanswered, in arrival order
    for decision in decisions:
        if decision.status == DONE:
            key = (decision.fields.context, decision.fields.counter)
            waiting.setdefault(key, []).append(decision.index)
    answered = set()
    packets_answered = 0

    try:
        for position, word in enumerate(egress):
            got = fields(word)
            decision = by_tag.get(got.tag)
            if decision is None:
                error(f"response {position}: tag {got.tag:#x} belongs to no ingress beat")
                continue
            if decision.index in answered:
                error(f"response {position}: second response to beat {decision.index}")
                continue
            answered.add(decision.index)
            sent = decision.fields
            where = f"response {position} (beat {decision.index})"

            for name in ("context", "counter", "opcode"):
                if getattr(got, name) != getattr(sent, name):
                    error(f"{where}: {name} {getattr(got, name):#x}, the beat had {getattr(sent, name):#x}")
            if got.status != decision.status:
                error(f"{where}: status {STATUS_NAMES[got.status]}, expected {STATUS_NAMES[decision.status]}")

            # Configuration barrier
            if decision.epoch != packets_answered:
                error(f"{where}: epoch {decision.epoch} answered while {packets_answered} packets have been answered")
            if decision.is_packet:
                earlier = [other.index for other in decisions[:decision.index] if other.index not in answered]
                if earlier:
                    error(f"{where}: configuration response before the responses of beats {earlier[:4]}")
                packets_answered += 1

            if decision.status != DONE:
                if got.value != 0:
                    error(f"{where}: value {got.value:#x} with status {STATUS_NAMES[decision.status]}, expected 0")
                continue

            key = (sent.context, sent.counter)
            queue = waiting[key]
            if queue[0] != decision.index:
                error(f"{where}: context {sent.context} counter {sent.counter} answered before beat {queue[0]}")
            queue.remove(decision.index)
            bank, row = decision.location
            if got.value != values[bank][row]:
                error(f"{where}: value {got.value:#018x}, expected {values[bank][row]:#018x}")
            values[bank][row] = alu(sent.opcode, values[bank][row], sent.value)

        missing = [decision.index for decision in decisions if decision.index not in answered]
        if missing:
            error(f"no response to beats {missing[:8]}" + (" and more" if len(missing) > 8 else ""))
    except IllegalEgress:
        pass
    return verdict


def assert_legal(ingress, egress, **options):
    verdict = check_egress(ingress, egress, **options)
    if not verdict.legal:
        raise IllegalEgress(verdict.errors[0])
    return verdict
