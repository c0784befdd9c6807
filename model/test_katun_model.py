# ----------------------------------------------------------------------------
# test_katun_model.py  Tests of the reference model and checker
# ----------------------------------------------------------------------------

import pytest

from katun_model import (ADD, AND, BANK_MAP, BANK_MAP_RESET, CONFIG_APPLIED, CONFIG_REJECTED, DONE,
                         HASH_SEED, MASK64, OPCODE_ENABLE, OR, REFUSED, SMAX, UMAX, XOR, Config, Model,
                         alu, assert_legal, check_egress, event, fields, is_permutation, location, packet,
                         response, table_set)


def swap_banks(bank_map, first, second):
    fields_of = [(bank_map >> (3 * i)) & 7 for i in range(8)]
    fields_of[first], fields_of[second] = fields_of[second], fields_of[first]
    return sum(value << (3 * i) for i, value in enumerate(fields_of))


def tagged(words):
    """Give each beat its position as its tag."""
    return [word | (index << 64) for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_add_wraps_modulo_2_64():
    assert alu(ADD, MASK64, 2) == 1
    assert alu(ADD, 1 << 63, 1 << 63) == 0


def test_smax_is_signed_and_umax_unsigned():
    negative_one = MASK64
    assert alu(SMAX, negative_one, 5) == 5
    assert alu(SMAX, 1 << 63, (1 << 63) - 1) == (1 << 63) - 1
    assert alu(SMAX, 7, 1 << 63) == 7
    assert alu(UMAX, negative_one, 5) == negative_one
    assert alu(UMAX, 3, 9) == 9


def test_bitwise_opcodes():
    assert alu(AND, 0b1100, 0b1010) == 0b1000
    assert alu(OR, 0b1100, 0b1010) == 0b1110
    assert alu(XOR, 0b1100, 0b1010) == 0b0110


def test_reserved_opcode_has_no_arithmetic():
    with pytest.raises(ValueError):
        alu(6, 1, 1)


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

def test_reset_values_and_identity_map():
    config = Config()
    assert (config.hash_seed, config.opcode_enable, config.bank_map) == (0, 0x3F, 0xFAC688)
    assert all(location(BANK_MAP_RESET, counter) == (counter & 7, counter >> 3) for counter in range(2048))


def test_register_bits_above_width_are_ignored():
    config = Config()
    assert config.apply(HASH_SEED, 0xFFFF_0000_1234_ABCD) == CONFIG_APPLIED
    assert config.hash_seed == 0xABCD
    assert config.apply(OPCODE_ENABLE, 0xFFC1) == CONFIG_APPLIED
    assert config.opcode_enable == 0x01
    assert config.apply(BANK_MAP, 0xAB00_0000 | swap_banks(BANK_MAP_RESET, 0, 7)) == CONFIG_APPLIED
    assert config.bank_map == swap_banks(BANK_MAP_RESET, 0, 7)


def test_bad_map_and_unused_selects_are_rejected():
    config = Config()
    assert not is_permutation(0xFAC680)
    assert config.apply(BANK_MAP, 0xFAC680) == CONFIG_REJECTED
    assert config.bank_map == BANK_MAP_RESET
    for select in range(3, 8):
        assert config.apply(select, 0) == CONFIG_REJECTED
    assert (config.hash_seed, config.opcode_enable) == (0, 0x3F)


def test_disabled_and_reserved_opcodes_are_refused():
    model = Model()
    words = tagged([event(ADD, 9, 5), packet(OPCODE_ENABLE, 0x3E), event(ADD, 9, 7), event(6, 9, 1),
                    event(7, 9, 1), event(XOR, 9, 1), packet(OPCODE_ENABLE, 0x3F), event(ADD, 9, 0)])
    statuses = [fields(word).status for word in model.run(words)]
    assert statuses == [DONE, CONFIG_APPLIED, REFUSED, REFUSED, REFUSED, DONE, CONFIG_APPLIED, DONE]
    assert model.read(9) == 5 ^ 1


def test_values_stay_in_physical_rows_after_a_remap():
    model = Model()
    swapped = swap_banks(BANK_MAP_RESET, 3, 4)
    words = tagged([event(ADD, 3, 30), event(ADD, 4, 40), packet(BANK_MAP, swapped),
                    event(ADD, 3, 0), event(ADD, 4, 0), event(ADD, 11, 0)])
    values = [fields(word).value for word in model.run(words)]
    assert values == [0, 0, 0, 40, 30, 0]


def test_set_hash_slices():
    assert table_set(0, 0, 0) == 0
    assert table_set(0, 0b101_011, 0) == 0b110
    assert table_set(0x1, 0, 0x1) == 0
    assert all(0 <= table_set(context, 2047, 0x5A5A) < 8 for context in range(64))


def test_seed_changes_no_result():
    stream = [event(ADD, counter, counter * 3 + 1, context=counter % 5) for counter in range(40)]
    first, second = Model(), Model()
    plain = first.run(tagged(stream + [event(ADD, c, 0) for c in range(40)]))
    seeded = second.run(tagged([packet(HASH_SEED, 0xBEEF)] + stream + [event(ADD, c, 0) for c in range(40)]))
    assert [fields(word).value for word in plain] == [fields(word).value for word in seeded[1:]]


# ----------------------------------------------------------------------------
# Egress checker: legal streams
# ----------------------------------------------------------------------------

def mixed_run():
    words = tagged([event(ADD, 5, 10, context=1), event(XOR, 6, 0xFF, context=2), event(ADD, 5, 3, context=1),
                    event(6, 5, 1, context=1), event(OR, 6, 0x100, context=2), packet(HASH_SEED, 7),
                    event(UMAX, 5, 100, context=1), event(SMAX, 6, MASK64, context=2)])
    return words, Model().run(words)


def test_serial_model_output_is_legal():
    words, responses = mixed_run()
    assert_legal(words, responses)


def test_other_counters_may_interleave():
    words, responses = mixed_run()
    reordered = [responses[1], responses[4], responses[0], responses[2], responses[3]] + responses[5:]
    assert_legal(words, reordered)


def test_refused_response_may_move_within_its_epoch():
    words, responses = mixed_run()
    reordered = [responses[3]] + responses[:3] + responses[4:]
    assert_legal(words, reordered)


def test_contexts_on_one_counter_in_any_consistent_order():
    words = tagged([event(ADD, 8, 1, context=1), event(ADD, 8, 2, context=2)])
    second_first = [response(0, 1, 2, 8, ADD, DONE), response(2, 0, 1, 8, ADD, DONE)]
    assert_legal(words, second_first)


# ----------------------------------------------------------------------------
# Egress checker: illegal streams
# ----------------------------------------------------------------------------

def illegal(words, egress):
    verdict = check_egress(words, egress)
    assert not verdict.legal
    return verdict.errors[0]


def test_rejects_wrong_value():
    words, responses = mixed_run()
    responses[2] ^= 1
    assert "value" in illegal(words, responses)


def test_rejects_missing_response():
    words, responses = mixed_run()
    assert "no response" in illegal(words, responses[:-1])


def test_rejects_duplicated_response():
    words, responses = mixed_run()
    assert "second response" in illegal(words, responses + [responses[-1]])


def test_rejects_reordered_context_and_counter():
    words, responses = mixed_run()
    reordered = [responses[2], responses[0]] + responses[1:2] + responses[3:]
    assert "answered before" in illegal(words, reordered)


def test_rejects_response_that_overtakes_a_packet():
    words, responses = mixed_run()
    reordered = responses[:5] + [responses[6], responses[5]] + responses[7:]
    assert "epoch" in illegal(words, reordered)


def test_rejects_packet_response_that_overtakes_earlier_beats():
    words, responses = mixed_run()
    reordered = responses[:4] + [responses[5], responses[4]] + responses[6:]
    assert "epoch" in illegal(words, reordered) or "before the responses" in illegal(words, reordered)


def test_rejects_refused_value_other_than_zero():
    words, responses = mixed_run()
    responses[3] |= 5
    assert "expected 0" in illegal(words, responses)


def test_rejects_wrong_field_copy_and_status():
    words, responses = mixed_run()
    assert "context" in illegal(words, [responses[0] ^ (1 << 96)] + responses[1:])
    assert "counter" in illegal(words, [responses[0] ^ (1 << 112)] + responses[1:])
    assert "opcode" in illegal(words, [responses[0] ^ (1 << 123)] + responses[1:])
    assert "status" in illegal(words, [responses[0] ^ (1 << 126)] + responses[1:])


def test_rejects_unknown_tag():
    words, responses = mixed_run()
    assert "no ingress beat" in illegal(words, responses + [response(0, 999, 0, 0, 0, 0)])


def test_rejects_stale_value_after_remap():
    swapped = swap_banks(BANK_MAP_RESET, 3, 4)
    words = tagged([event(ADD, 3, 30), packet(BANK_MAP, swapped), event(ADD, 3, 0)])
    good = Model().run(words)
    assert_legal(words, good)
    logical = good[:2] + [response(30, 2, 0, 3, ADD, DONE)]
    assert "value" in illegal(words, logical)
