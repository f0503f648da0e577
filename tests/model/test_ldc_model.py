import os
import sys
import time
import unittest

import pytest

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model.ldc_model import (  # noqa: E402
    ASYM, CABLE, COMP, CYCLE, EAST_CTRL, EAST_OFFSET, IDLE_INPUT, LDC_ID, OPEN,
    PORT_STATUS, RING_TARGET, STATUS, SWAP, T14, TOFFSET,
    RELEASES, LdcModel, RemoteStream, clamp_target, idcode, ldc_id, comp, east_control_word, east_cycle_of_sample, first_counted_start,
    first_word, fraction, in_window, interpolate, is_k285, last_word, locate, lock_loss_frame, map_address,
    mbist_end_cycle, mbist_start_cycle,
    pack_payload, pair, port_register, receive_phase, sample_width, step_allowed,
    t14, unpack_payload,
)

HYPERFRAME = 8192

# CONTAINER COUNTS
# The pin-level tests run on release 2.0 (12 containers) and on LDC16 (16 containers).
RELEASE_OF_COUNT = {12: "2.0", 16: "16"}


@pytest.fixture(params=sorted(RELEASE_OF_COUNT), ids=lambda count: f"{count}_containers")
def count(request):
    return request.param


class Case:
    """unittest's assertions for plain pytest classes, whose tests can take the count fixture."""
    checks = unittest.TestCase()

    def __getattr__(self, name):
        if name.startswith("assert"):
            return getattr(Case.checks, name)
        raise AttributeError(name)


def open_mask(count):
    return (1 << count) - 1


def payload_words(count):
    """East words 2 onwards that carry container bits: 24 at 12 containers, all 30 at 16."""
    return -(-2 * sample_width(count) * count // 16)


class Bench:
    def __init__(self, streams, slack="earliest", release="2.0"):
        self.model = LdcModel(release, slack)
        self.streams = list(streams) + [None] * (4 - len(streams))
        self.east = {}
        self.record = False
        self.rst_core_n = 1

    @property
    def cycle(self):
        return self.model.cycle

    def inputs(self, t):
        rx = [stream.rx(t) if stream else IDLE_INPUT for stream in self.streams]
        txhf = 0
        for n, stream in enumerate(self.streams):
            if stream:
                txhf |= stream.txhf(t) << n
        return rx, txhf

    def run_to(self, cycle):
        model = self.model
        while model.cycle < cycle:
            t = model.cycle
            rx, txhf = self.inputs(t)
            outputs = model.step(rx, txhf, self.rst_core_n)
            if self.record:
                self.east[t] = outputs

    def finish(self, access, limit=200000):
        end = self.cycle + limit
        while not access.done:
            if self.cycle >= end:
                raise AssertionError("register access not acknowledged")
            self.run_to(self.cycle + 1)
        return access

    def read(self, address):
        return self.finish(self.model.read(address)).rdata

    def write(self, address, data):
        return self.finish(self.model.write(address, data))


def delay_ring_target(stream, steps, toffset=0, asym=0):
    """RING_TARGET that makes COMP equal steps for the stream's first pairing."""
    rx = stream.tx_origin + stream.round_trip + HYPERFRAME
    tx = stream.tx_origin + HYPERFRAME
    result = comp(rx, tx, stream.comma, stream.phase, stream.fill, toffset, asym, 0)
    return result.age + 11 * 1280 + 640 * steps


def enable_all(bench, port, offset=0, halves=(0, 1)):
    for half in halves:
        for k in range(bench.model.n_containers):
            bench.write(map_address(port, 32 * half + k), (1 << 16) | (offset & 0xFFFF))


def start_east(bench, offset, source=0):
    bench.write(EAST_OFFSET, offset)
    bench.write(EAST_CTRL, 1 | (source << 4))


def basic_scenario(count, slack="earliest", phase_five=True, steps=640, offset=None, **stream_options):
    options = dict(n_containers=count, tx_origin=100, round_trip=3000, comma=5, phase=10, fill=3)
    options.update(stream_options)
    stream = RemoteStream(**options)
    bench = Bench([stream], slack, release=RELEASE_OF_COUNT[count])
    bench.write(RING_TARGET, delay_ring_target(stream, steps))
    enable_all(bench, 0)
    if offset is None:
        offset = (stream.round_trip - 1) % 32 if phase_five else (stream.round_trip + 12) % 32
    start_east(bench, offset)
    east_origin = stream.tx_origin + offset + 12
    return bench, stream, east_origin


def east_frame_starts(origin, low, high):
    first = origin + -(-(low - origin) // 32) * 32
    return range(first, high, 32)


# ARITHMETIC

class TestStreamFormat(Case):
    def test_sample_width(self):
        self.assertEqual(sample_width(12), 16)
        self.assertEqual(sample_width(15), 16)
        self.assertEqual(sample_width(16), 15)
        self.assertEqual(sample_width(20), 12)

    def test_first_and_last_words(self, count):
        first, last, spans = {
            12: ([2 + 2 * k for k in range(12)], [3 + 2 * k for k in range(12)], {2}),
            16: ([2, 3, 5, 7, 9, 11, 13, 15, 17, 18, 20, 22, 24, 26, 28, 30],
                 [3, 5, 7, 9, 11, 13, 15, 16, 18, 20, 22, 24, 26, 28, 30, 31], {2, 3}),
        }[count]
        self.assertEqual([first_word(k, count) for k in range(count)], first)
        self.assertEqual([last_word(k, count) for k in range(count)], last)
        self.assertEqual(len(set(first)), count)
        self.assertEqual({last_word(k, count) - first_word(k, count) + 1 for k in range(count)}, spans)

    def test_payload_bit_order(self, count):
        samples = [(0, 0)] * count
        samples[0] = (1, 1)
        samples[1] = (1, -1)
        words = pack_payload(samples, count)
        if count == 16:
            # container 0 I at bit 0, Q at bit 15; container 1 I at bit 30, Q at bits 45..59
            self.assertEqual(words[:4], [0x8001, 0x4000, 0xE000, 0x0FFF])
        else:
            # container 0 I in word 2 and Q in word 3, container 1 in words 4 and 5
            self.assertEqual(words[:4], [0x0001, 0x0001, 0x0001, 0xFFFF])
        self.assertEqual(words[4:], [0] * 26)
        self.assertEqual(unpack_payload(words, count), samples)

    def test_k285(self):
        self.assertTrue(is_k285(0x50BC, 0b01))
        self.assertTrue(is_k285(0xFFBC, 0b01))
        self.assertFalse(is_k285(0x50BC, 0b11))
        self.assertFalse(is_k285(0x50BC, 0b00))
        self.assertFalse(is_k285(0x50BD, 0b01))

    def test_east_control_words(self):
        self.assertEqual(east_control_word(0, 37, 0xABC), (0x50BC, 0b01, 0))
        self.assertEqual(east_control_word(64, 37, 0xABC), (37, 0b00, 0))
        self.assertEqual(east_control_word(128, 37, 0xABC), (0xBC, 0b00, 0))
        self.assertEqual(east_control_word(192, 37, 0xABC), (0xA, 0b00, 0))
        self.assertEqual(east_control_word(1, 37, 0xABC), (0, 0b00, 0))
        self.assertEqual(east_control_word(65, 37, 0xABC), (0, 0b00, 0))


class TestCompensation(Case):
    def test_t14_below_one_hyperframe(self):
        # delta = 100000 - 3 - 95000 = 4997 cycles
        # T14 = 4997 * 1280 + 7 * 64 + 21 = 6396629
        # T12 = floor((6396629 - 3000000 - 1001) / 2) = 1697814
        # age = 5000 * 1280 - 1697814 = 4702186
        # D = 8000000 - 4702186 - 14080 = 3283734
        # COMP = floor(3284054 / 640) = 5131
        result = comp(100000, 95000, 7, 21, 3, 3000000, -1001, 8000000)
        self.assertEqual(result.delta, 4997)
        self.assertEqual(result.t14, 6396629)
        self.assertEqual(result.t12, 1697814)
        self.assertEqual(result.age, 4702186)
        self.assertEqual(result.d, 3283734)
        self.assertEqual(result.comp, 5131)

    def test_floor_of_negative_values(self):
        # T14 - TOFFSET + ASYM = -3, so T12 = -2; age = 6400002
        # D = 6413761 - 6400002 - 14080 = -321, COMP = floor(-1 / 640) = -1
        result = comp(100000, 95000, 7, 21, 3, 6396632, 0, 6413761)
        self.assertEqual(result.t12, -2)
        self.assertEqual(result.age, 6400002)
        self.assertEqual(result.d, -321)
        self.assertEqual(result.comp, -1)

    def test_comp_rounding_edges(self):
        # age 4702186 as above, so RING_TARGET = 4716266 + D
        cases = {319: 0, 320: 1, -320: 0, -321: -1, 959: 1, 960: 2}
        for d, expected in cases.items():
            result = comp(100000, 95000, 7, 21, 3, 3000000, -1001, 4716266 + d)
            self.assertEqual(result.d, d)
            self.assertEqual(result.comp, expected, d)

    def test_comp_saturates(self):
        high = comp(100000, 95000, 7, 21, 3, 3000000, -1001, 0x0FFFFFFF)
        self.assertEqual(high.comp, 32767)
        # T12 = 0, age = 65000 * 1280 = 83200000
        low = comp(65000, 0, 0, 0, 0, 83200000, 0, 0)
        self.assertEqual(low.t12, 0)
        self.assertEqual(low.comp, -32768)

    def test_t14_above_one_hyperframe(self):
        # 2.5 hyperframes: delta = 21485 - 5 - 1000 = 20480 cycles
        # T14 = 20480 * 1280 = 26214400, T12 = (26214400 - 2000000) / 2 = 12107200
        # age = 20485 * 1280 - 12107200 = 14113600
        # D = 16000000 - 14113600 - 14080 = 1872320, COMP = 1872640 / 640 = 2926
        result = comp(21485, 1000, 0, 0, 5, 2000000, 0, 16000000)
        self.assertEqual(result.delta, 20480)
        self.assertEqual(result.t14, 26214400)
        self.assertEqual(result.t12, 12107200)
        self.assertEqual(result.age, 14113600)
        self.assertEqual(result.d, 1872320)
        self.assertEqual(result.comp, 2926)
        wrapped = comp(15485, (1 << 32) - 5000, 0, 0, 5, 2000000, 0, 16000000)
        self.assertEqual(wrapped, result)

    def test_pairing_failures(self):
        kept = [(4, 1000), (5, 9192)]
        self.assertIsNone(pair(kept, 6, 20000, 0, 0, 0, 0, 0, 0))
        self.assertIsNotNone(pair(kept, 5, 20000, 0, 0, 0, 0, 0, 0))
        self.assertIsNone(t14(1000 + 65536 + 2, 1000, 0, 0, 2))
        self.assertEqual(t14(1000 + 65535 + 2, 1000, 19, 63, 2), 65535 * 1280 + 19 * 64 + 63)
        self.assertIsNone(t14(1001, 1000, 0, 0, 2))
        self.assertIsNone(comp(1000 + 70000, 1000, 0, 0, 0, 0, 0, 0))

    def test_pairing_takes_newest_number(self):
        kept = [(0, 1000), (1, 9192), (0, 17384)]
        result = pair(kept, 0, 20000, 0, 0, 0, 0, 0, 0)
        self.assertEqual(result.delta, 20000 - 17384)


class TestInterpolation(Case):
    def test_rising_negative_samples(self):
        # b - a = 63: f = 32 gives 2048 >> 6 = 32, f = 63 gives 4001 >> 6 = 62
        self.assertEqual(interpolate(-100, -37, 0, 15), -100)
        self.assertEqual(interpolate(-100, -37, 32, 15), -68)
        self.assertEqual(interpolate(-100, -37, 63, 15), -38)

    def test_falling_through_zero(self):
        # b - a = -101: f = 32 gives -3200 >> 6 = -50, f = 63 gives -6331 >> 6 = -99
        self.assertEqual(interpolate(50, -51, 0, 15), 50)
        self.assertEqual(interpolate(50, -51, 32, 15), 0)
        self.assertEqual(interpolate(50, -51, 63, 15), -49)

    def test_rounding_is_arithmetic_shift(self):
        self.assertEqual(interpolate(-7, -8, 32, 15), -7)
        self.assertEqual(interpolate(-8, -7, 32, 15), -7)
        self.assertEqual(interpolate(-3, -4, 63, 15), -4)
        self.assertEqual(interpolate(-16384, 16383, 63, 15), 15871)

    def test_saturation_to_width(self):
        self.assertEqual(interpolate(20000, 20000, 0, 15), 16383)
        self.assertEqual(interpolate(-40000, -40000, 0, 16), -32768)

    def test_delay_limits(self):
        self.assertEqual(clamp_target(63, 0), 64)
        self.assertEqual(clamp_target(64, 0), 64)
        self.assertEqual(clamp_target(4028, 0), 4028)
        self.assertEqual(clamp_target(4029, 0), 4028)
        self.assertEqual(clamp_target(100, -37), 64)
        self.assertEqual(clamp_target(4000, 29), 4028)
        self.assertEqual(clamp_target(-32768, -32768), 64)
        self.assertEqual(clamp_target(32767, 32767), 4028)

    def test_locate(self):
        # PHASE 5 puts f at 0 for a delay that is a multiple of 64
        east = 10000
        receive = east - 11 - 320
        self.assertEqual(receive_phase(east, receive), 5)
        self.assertEqual(locate(east, 640, receive), (receive, 0))
        self.assertEqual(locate(east, 641, receive - 64), (receive - 32, 63))
        for delay in range(64, 200):
            for shift in range(32):
                start, f = locate(east, delay, receive + shift)
                self.assertTrue(0 <= f <= 63)
                self.assertEqual((start - receive - shift) % 32, 0)
                self.assertEqual(f, fraction(receive_phase(east, start), delay))

    def test_exact_cycles(self):
        self.assertEqual(mbist_start_cycle(1000), 1003)
        self.assertEqual(mbist_end_cycle(1000), 1005)
        self.assertEqual(first_counted_start(3100, 14108), 14108)
        self.assertEqual(first_counted_start(3100, 14109), 14140)
        self.assertEqual(lock_loss_frame(135, 19484), 19495)
        self.assertEqual(lock_loss_frame(132, 19484), 19524)

    def test_step_checker(self):
        self.assertTrue(step_allowed(640, 641, [650]))
        self.assertTrue(step_allowed(640, 640, [640, 650]))
        self.assertFalse(step_allowed(640, 642, [650]))
        self.assertFalse(step_allowed(640, 639, [650]))


# PIN LEVEL

class TestFrontEnd(Case):
    def test_lock_and_loss(self, count):
        stream = RemoteStream(n_containers=count, tx_origin=100, round_trip=3000, missing=(2,))
        bench = Bench([stream], release=RELEASE_OF_COUNT[count])
        first = 3100
        bench.run_to(first + HYPERFRAME)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) & 1, 0)
        bench.run_to(first + HYPERFRAME + 5)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) & 1, 1)
        bench.run_to(first + 2 * HYPERFRAME + 1)
        status = bench.read(port_register(0, PORT_STATUS))
        self.assertEqual(status & 1, 0)
        self.assertEqual((status >> 8) & 0xFF, 1)
        bench.run_to(first + 4 * HYPERFRAME + 1)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) & 1, 1)

    def test_stray_k285_drops_lock_and_becomes_candidate(self, count):
        stream = RemoteStream(n_containers=count, tx_origin=100, round_trip=3000)
        bench = Bench([stream], release=RELEASE_OF_COUNT[count])
        bench.run_to(3100 + HYPERFRAME + 40)
        model = bench.model
        stray = model.cycle
        model.step([(0x00BC, 0b01, 0, 0, 0)] + [IDLE_INPUT] * 3, 0)
        self.assertFalse(model.ports[0].locked)
        self.assertEqual(model.ports[0].candidate, stray)
        self.assertEqual(model.ports[0].lock_losses, 1)
        bench.run_to(3100 + 2 * HYPERFRAME + 1)
        self.assertFalse(model.ports[0].locked)
        bench.run_to(3100 + 3 * HYPERFRAME + 1)
        self.assertTrue(model.ports[0].locked)

    def test_transmit_strobes(self, count):
        stream = RemoteStream(n_containers=count, tx_origin=100, first_number=148, long_pulse=3)
        bench = Bench([stream], release=RELEASE_OF_COUNT[count])
        bench.run_to(100 + HYPERFRAME + 10)
        port = bench.model.ports[0]
        self.assertFalse(port.tx_synced)
        self.assertEqual(len(port.kept), 0)
        bench.run_to(100 + 2 * HYPERFRAME + 10)
        self.assertTrue(port.tx_synced)
        self.assertEqual(list(port.kept), [(0, 100 + 2 * HYPERFRAME)])
        bench.run_to(100 + 12 * HYPERFRAME + 10)
        expected = [(n, 100 + (n + 2) * HYPERFRAME) for n in range(3, 11)]
        self.assertEqual(list(port.kept), expected)
        self.assertEqual((bench.read(STATUS) >> 12) & 1, 1)


class TestEastTiming(Case):
    def test_start_control_words_and_stop(self, count):
        stream = RemoteStream(n_containers=count, tx_origin=500, round_trip=3000)
        bench = Bench([None, None, stream], release=RELEASE_OF_COUNT[count])
        bench.record = True
        start_east(bench, 100, source=2)
        origin = 500 + 100 + 12
        bench.run_to(origin + 2 * HYPERFRAME + 200)
        east = bench.east
        for t in range(0, origin):
            self.assertEqual(east[t], [(0, 0)] * 4)
        self.assertEqual(east[origin], [(0x50BC, 0b01)] * 4)
        self.assertEqual(east[origin + 64 * 32], [(0, 0)] * 4)
        self.assertEqual(east[origin + HYPERFRAME], [(0x50BC, 0b01)] * 4)
        self.assertEqual(east[origin + HYPERFRAME + 64 * 32], [(1, 0)] * 4)
        self.assertEqual(east[origin + HYPERFRAME + 128 * 32], [(0, 0)] * 4)
        self.assertEqual(east[origin + HYPERFRAME + 192 * 32], [(0, 0)] * 4)
        for t in range(origin + 1, origin + HYPERFRAME):
            self.assertEqual(east[t][0][1], 0)
        self.assertEqual((bench.read(STATUS) >> 16) & 1, 1)
        bench.write(EAST_CTRL, 0)
        stopped = bench.cycle
        bench.run_to(stopped + HYPERFRAME)
        for t in range(stopped, stopped + HYPERFRAME):
            self.assertEqual(east[t], [(0, 0)] * 4)

    def test_strobe_before_enable_is_ignored(self, count):
        stream = RemoteStream(n_containers=count, tx_origin=50, round_trip=3000)
        bench = Bench([stream], release=RELEASE_OF_COUNT[count])
        bench.run_to(60)
        start_east(bench, 0)
        bench.run_to(50 + HYPERFRAME + 20)
        self.assertEqual(bench.model.east_origin, 50 + HYPERFRAME + 12)


class TestContainer(Case):
    def test_latency_at_the_pins(self, count):
        bench, stream, origin = basic_scenario(count)
        bench.record = True
        bench.run_to(13700)
        # comp_valid from 13341 is seen at decision cycles 13344 and 13376, so the
        # frame at 13383 is the first with comp_valid in its own and the previous decision
        opened = min(t for t in east_frame_starts(origin, 13000, 13600) if any(bench.east[t + 2][0]))
        self.assertEqual(opened, 13383)
        status = bench.read(port_register(0, PORT_STATUS))
        self.assertEqual((status >> 16) & 0x1F, 5)
        # T14 = 2997 * 1280 + 5 * 64 + 10 = 3836490, T12 = 1918245
        self.assertEqual(bench.read(port_register(0, T14)), 3836490 | 1 << 31)
        self.assertEqual(bench.read(port_register(0, CABLE)), 1918245 | 1 << 31)
        self.assertEqual(bench.read(port_register(0, COMP)), 640 | 1 << 31)
        for west in range(3100 + 311 * 32, 3100 + 319 * 32, 32):
            for word in range(2, 32):
                east = east_cycle_of_sample(west + word, 640)
                self.assertEqual(bench.east[east][0][0], stream.rx(west + word)[0], (west, word))
        for east in east_frame_starts(origin, 12000, 13383):
            for word in range(2, 32):
                self.assertEqual(bench.east[east + word][0], (0, 0))

    def test_interpolated_samples(self, count):
        bench, stream, origin = basic_scenario(count, phase_five=False, steps=641)
        bench.record = True
        bench.run_to(14000)
        phase = (bench.read(port_register(0, PORT_STATUS)) >> 16) & 0x1F
        self.assertEqual(phase, (origin - 3100 - 6) % 32)
        f = fraction(phase, 641)
        self.assertNotIn(f, (0, 63))
        for east in east_frame_starts(origin, 13400, 13900):
            distance = (641 + f) // 2
            frame = (east - 11 - distance - 3100) // 32
            words = [bench.east[east + word][0][0] for word in range(2, 32)]
            got = unpack_payload(words, count)
            width = sample_width(count)
            for k in range(count):
                a = stream.sample(frame, k)
                b = stream.sample(frame + 1, k)
                self.assertEqual(got[k], (interpolate(a[0], b[0], f, width), interpolate(a[1], b[1], f, width)))

    def test_closed_until_compensation_since_lock(self, count):
        bench, stream, origin = basic_scenario(count, missing=(2,), bad_number=(4,))
        bench.record = True
        model = bench.model
        bench.run_to(13400)
        self.assertEqual(bench.read(port_register(0, OPEN)), open_mask(count))

        # lock lost at 19484: the frame at 19463 still carries its samples, and every
        # container is closed from 19495, the first frame start at 19484 + 9 or later
        bench.run_to(19484 + 64)
        for word in range(2, 32):
            self.assertEqual(bench.east[19463 + word][0][0], stream.rx(19463 - 331 + word)[0])
            self.assertEqual(bench.east[19495 + word][0], (0, 0))
        self.assertEqual(bench.read(port_register(0, OPEN)), 0)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) & 3, 0)
        self.assertEqual(bench.read(port_register(0, COMP)), 640)

        # re-locked at 35868, first pairing fails on its number
        bench.run_to(35868 + 2100)
        status = bench.read(port_register(0, PORT_STATUS))
        self.assertEqual(status & 0xF, 0b1101)
        bench.run_to(44060 + 2048)
        self.assertEqual(bench.read(port_register(0, OPEN)), 0)
        # comp_valid from 46109 holds in the decision cycles 46112 and 46144
        reopened = 46151
        bench.run_to(reopened + 32)
        for east in east_frame_starts(origin, 19484 + 64, reopened):
            self.assertEqual([bench.east[east + w][0] for w in range(2, 32)], [(0, 0)] * 30)
        self.assertEqual(bench.read(port_register(0, OPEN)), open_mask(count))
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) & 0xF, 0b0111)
        self.assertEqual(model.ports[0].delay[0], 640)
        self.assertTrue(all(bench.east[reopened + w][0] != (0, 0) for w in range(2, 2 + payload_words(count))))

    def test_fill_after_mbist(self, count):
        # receive frames start at 3100 + 32 j and east frames at 135 + 32 j; with X = 14109
        # the start at 14108 (X - 1) is the first counted one, with X = 14110 it is 14140
        for end, opening in ((14109, 16135), (14110, 16167)):
            bench, stream, origin = basic_scenario(count)
            bench.record = True
            bench.run_to(14000)
            bench.model.set_mbist_run(True)
            bench.run_to(14100)
            self.assertEqual(bench.read(port_register(0, OPEN)), 0)
            self.assertEqual(bench.read(map_address(0, 0)), 0)
            self.assertEqual((bench.read(STATUS) >> 17) & 1, 1)
            bench.run_to(end)
            bench.model.set_mbist_run(False)
            enable_all(bench, 0)
            bench.run_to(opening + 32)
            self.assertEqual(bench.read(port_register(0, COMP)) >> 31, 1)
            self.assertEqual(bench.read(port_register(0, OPEN)), open_mask(count))
            self.assertEqual([bench.east[opening - 32 + w][0] for w in range(2, 32)], [(0, 0)] * 30)
            for word in range(2, 32):
                self.assertEqual(bench.east[opening + word][0][0], stream.rx(opening - 331 + word)[0])

    def test_mbist_entry_per_sample(self, count):
        # frame 14023: at 16 containers container 5 has its first word (11) in 14034 and container 6
        # (13) in 14036; at 12 containers container 5 has word 12 in 14035
        reference, stream, origin = basic_scenario(count)
        reference.record = True
        reference.run_to(14023 + 64)
        expected = unpack_payload([reference.east[14023 + w][0][0] for w in range(2, 32)], count)
        first_zeros = {12: ((14028, 5), (14029, 5), (14030, 6), (14017, 0), (14048, 12)),
                       16: ((14028, 5), (14029, 6), (14030, 6), (14017, 0), (14048, 16))}[count]
        for start, first_zero in first_zeros:
            bench, stream, origin = basic_scenario(count)
            bench.record = True
            bench.run_to(start)
            bench.model.set_mbist_run(True)
            bench.run_to(14023 + 64)
            got = unpack_payload([bench.east[14023 + w][0][0] for w in range(2, 32)], count)
            self.assertEqual(got[:first_zero], expected[:first_zero], start)
            self.assertEqual(got[first_zero:], [(0, 0)] * (count - first_zero), start)
            if start < 14055 - 6:
                self.assertEqual([bench.east[14055 + w][0] for w in range(2, 32)], [(0, 0)] * 30)

    def test_east_stop_after_w_plus_7(self, count):
        reference, stream, origin = basic_scenario(count)
        reference.record = True
        reference.run_to(14023 + 64)
        # the second stop zeroes the last payload word first (word 31, or 25 at 12 containers)
        for stop in (14023 + 10, 14023 + 1 + payload_words(count) - 8):
            bench, stream, origin = basic_scenario(count)
            bench.record = True
            bench.run_to(stop)
            access = bench.write(EAST_CTRL, 0)
            self.assertEqual(access.cycle, stop)
            bench.run_to(14023 + 64)
            for t in range(14000, stop + 8):
                self.assertEqual(bench.east[t], reference.east[t], t)
            self.assertNotEqual(reference.east[stop + 8], [(0, 0)] * 4)
            for t in range(stop + 8, 14023 + 64):
                self.assertEqual(bench.east[t], [(0, 0)] * 4, t)
            self.assertEqual(bench.read(port_register(0, OPEN)), 0)

    def test_first_frame_after_east_start_never_opens(self, count):
        bench, stream, origin = basic_scenario(count)
        bench.record = True
        bench.run_to(14000)
        bench.write(EAST_CTRL, 0)
        bench.run_to(15000)
        start_east(bench, 23)
        restart = 100 + 2 * HYPERFRAME + 23 + 12
        bench.run_to(restart + 64)
        self.assertEqual(bench.model.east_origin, restart)
        self.assertEqual(bench.east[restart], [(0x50BC, 0b01)] * 4)
        self.assertEqual([bench.east[restart + w][0] for w in range(2, 32)], [(0, 0)] * 30)
        for word in range(2, 32):
            self.assertEqual(bench.east[restart + 32 + word][0][0], stream.rx(restart + 32 - 331 + word)[0])

    def test_tap_and_core_reset_on_mbist(self, count):
        bench = Bench([], release=RELEASE_OF_COUNT[count])
        bench.model.set_mbist_run(True)
        bench.rst_core_n = 0
        bench.run_to(3)
        bench.rst_core_n = 1
        self.assertEqual((bench.read(STATUS) >> 17) & 1, 1)
        bench.model.reset_tap()
        self.assertEqual((bench.read(STATUS) >> 17) & 1, 0)

    def test_twelve_containers_and_unused_bits(self):
        class FilledStream(RemoteStream):
            def payload(self, frame):
                words = list(RemoteStream.payload(self, frame))
                return words[:24] + [0xA5A5] * 6

        stream = FilledStream(n_containers=12, tx_origin=100, round_trip=3000, comma=5, phase=10, fill=3)
        bench = Bench([stream], release="2.0")
        bench.write(RING_TARGET, delay_ring_target(stream, 640))
        enable_all(bench, 0)
        start_east(bench, 23)
        bench.record = True
        bench.run_to(13383 + 3 * 32)
        self.assertEqual(bench.read(port_register(0, OPEN)), 0x0FFF)
        for east in (13383, 13415):
            for word in range(2, 26):
                self.assertEqual(bench.east[east + word][0][0], stream.rx(east - 331 + word)[0])
            for word in range(26, 32):
                self.assertEqual(bench.east[east + word][0], (0, 0))

    def test_delay_clamped_at_both_ends(self, count):
        # COMP is 640, so the targets are 63 and 4029 before the clamp
        bench, stream, origin = basic_scenario(count)
        bench.write(map_address(0, 0), (1 << 16) | (-577 & 0xFFFF))
        bench.write(map_address(0, 1), (1 << 16) | 3389)
        bench.write(map_address(0, 2), (1 << 16) | (-576 & 0xFFFF))
        bench.write(map_address(0, 3), (1 << 16) | 3388)
        bench.record = True
        bench.run_to(13383 + 32)
        self.assertEqual(bench.model.ports[0].delay[:4], [64, 4028, 64, 4028])
        words = [bench.east[13383 + word][0][0] for word in range(2, 32)]
        got = unpack_payload(words, count)
        width = sample_width(count)
        for k, delay in enumerate([64, 4028]):
            start, f = locate(13383, delay, 3100)
            self.assertGreaterEqual(start, 3100 + HYPERFRAME)
            frame = (start - 3100) // 32
            a = stream.sample(frame, k)
            b = stream.sample(frame + 1, k)
            self.assertEqual(got[k], (interpolate(a[0], b[0], f, width), interpolate(a[1], b[1], f, width)))

    def test_stepping_toward_target(self, count):
        bench, stream, origin = basic_scenario(count)
        bench.run_to(13400)
        port = bench.model.ports[0]
        bench.write(map_address(0, 2), (1 << 16) | (-5 & 0xFFFF))
        history = []
        for east in east_frame_starts(origin, bench.cycle, bench.cycle + 10 * 32):
            bench.run_to(east + 1)
            history.append(port.delay[2])
        self.assertEqual(history, [639, 638, 637, 636, 635, 635, 635, 635, 635, 635])

    def test_direct_load_on_opening(self, count):
        bench, stream, origin = basic_scenario(count)
        bench.run_to(13400)
        port = bench.model.ports[0]
        bench.write(map_address(0, 3), 100)
        bench.run_to(bench.cycle + 64)
        self.assertFalse(port.open[3])
        bench.write(map_address(0, 3), (1 << 16) | 100)
        bench.run_to(bench.cycle + 33)
        self.assertTrue(port.open[3])
        self.assertEqual(port.delay[3], 740)


class TestSwap(Case):
    def test_two_partial_updates(self, count):
        bench, stream, origin = basic_scenario(count)
        port = bench.model.ports[0]
        bench.run_to(14000)
        hyperframe_starts = [origin + n * HYPERFRAME for n in range(5)]

        # first update: half 1 entries 0 to 3
        for k in range(4):
            bench.write(map_address(0, 32 + k), (1 << 16) | 10)
        bench.write(SWAP, 0)
        self.assertEqual(bench.read(SWAP), 0)
        bench.write(SWAP, 1)
        self.assertEqual(bench.read(SWAP), 1)
        bench.write(SWAP, 1)

        # held while pending, lands in the shadow after the copy
        held = bench.model.write(map_address(0, 5), (1 << 16) | 20)
        bench.run_to(hyperframe_starts[2])
        self.assertFalse(held.done)
        self.assertEqual(port.active, 0)
        bench.finish(held)
        self.assertEqual(port.active, 1)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) >> 4 & 3, 0b01)
        self.assertEqual(bench.read(map_address(0, 0)), (1 << 16) | 10)
        self.assertEqual(bench.read(map_address(0, 5)), (1 << 16) | 20)
        self.assertEqual(bench.read(map_address(0, 37)), 1 << 16)

        # second update: half 0 entry 5 only
        bench.write(SWAP, 1)
        delays = []
        for east in east_frame_starts(origin, 14000, hyperframe_starts[3] + 40 * 32):
            if east < bench.cycle:
                continue
            bench.run_to(east + 1)
            delays.append(list(port.delay))
        self.assertEqual(port.active, 0)
        self.assertEqual(port.delay[:6], [650, 650, 650, 650, 640, 660])
        self.assertEqual(port.delay[6:], [640] * (count - 6))
        for previous, current in zip(delays, delays[1:]):
            for k in range(count):
                self.assertLessEqual(abs(current[k] - previous[k]), 1)

    def test_swap_waits_for_east_timing(self, count):
        stream = RemoteStream(n_containers=count, tx_origin=100, round_trip=3000)
        bench = Bench([stream], release=RELEASE_OF_COUNT[count])
        bench.write(SWAP, 0b0110)
        bench.run_to(3 * HYPERFRAME)
        self.assertEqual(bench.read(STATUS) >> 8 & 0xF, 0b0110)
        self.assertEqual(bench.read(port_register(1, PORT_STATUS)) >> 5 & 1, 1)


class TestRegister(Case):
    def test_reset_values(self, count):
        bench = Bench([], release=RELEASE_OF_COUNT[count])
        self.assertEqual(bench.read(LDC_ID), {12: 0x4C440200, 16: 0x4C441600}[count])
        for address in (EAST_CTRL, EAST_OFFSET, RING_TARGET, SWAP, STATUS):
            self.assertEqual(bench.read(address), 0, hex(address))
        for n in range(4):
            for index in range(7):
                self.assertEqual(bench.read(port_register(n, index)), 0)

    def test_fields_and_unmapped(self, count):
        bench = Bench([], release=RELEASE_OF_COUNT[count])
        masks = {EAST_CTRL: 0x31, EAST_OFFSET: 0x1FFF, RING_TARGET: 0x0FFFFFFF,
                 port_register(3, TOFFSET): 0xFFFFFF, port_register(3, ASYM): 0xFFFFFF,
                 map_address(3, 63): 0x1FFFF}
        for address, mask in masks.items():
            bench.write(address, 0xFFFFFFFF)
            self.assertEqual(bench.read(address), mask, hex(address))
        for address in (LDC_ID, STATUS, port_register(0, T14), port_register(0, OPEN)):
            before = bench.read(address)
            bench.write(address, 0xFFFFFFFF)
            self.assertEqual(bench.read(address), before)
        for address in (0x0007, 0x00FF, 0x0107, 0x0140, 0x0800, 0x1100, 0xFFFF):
            self.assertTrue(bench.write(address, 0xFFFFFFFF).done)
            self.assertEqual(bench.read(address), 0, hex(address))
        first = bench.read(CYCLE)
        self.assertGreater(bench.read(CYCLE), first)

    def test_core_reset(self, count):
        bench, stream, origin = basic_scenario(count)
        bench.write(port_register(1, TOFFSET), 1234)
        bench.run_to(14000)
        bench.write(SWAP, 1)
        bench.rst_core_n = 0
        held = bench.model.write(EAST_OFFSET, 77)
        bench.run_to(bench.cycle + 2)
        self.assertFalse(held.done)
        bench.rst_core_n = 1
        bench.record = True
        release = bench.cycle
        bench.finish(held)
        self.assertEqual(held.cycle, release + 2)
        self.assertEqual(bench.read(EAST_OFFSET), 77)
        self.assertEqual(bench.read(EAST_CTRL), 0)
        self.assertEqual(bench.read(RING_TARGET), 0)
        self.assertEqual(bench.read(port_register(1, TOFFSET)), 0)
        self.assertEqual(bench.read(STATUS), 0)
        self.assertEqual(bench.read(port_register(0, COMP)), 0)
        self.assertEqual(bench.read(map_address(0, 7)), (1 << 16))
        self.assertTrue(all(out == [(0, 0)] * 4 for out in bench.east.values()))

    def test_register_reset_withdraws_access(self, count):
        bench = Bench([], release=RELEASE_OF_COUNT[count])
        bench.write(EAST_OFFSET, 5)
        pending = bench.model.write(EAST_OFFSET, 9)
        bench.model.reset_reg()
        bench.run_to(bench.cycle + 4)
        self.assertTrue(pending.withdrawn)
        self.assertFalse(pending.done)
        self.assertEqual(bench.read(EAST_OFFSET), 5)


class TestReset(Case):
    def test_core_reset_in_mid_traffic(self, count):
        stream = RemoteStream(n_containers=count, tx_origin=100, round_trip=20480, comma=11, phase=37, fill=6)
        bench = Bench([stream], release=RELEASE_OF_COUNT[count])
        expected = (20480 - 6) * 1280 + 11 * 64 + 37
        bench.run_to(100 + 20480 + HYPERFRAME + 2048 + 2)
        self.assertEqual(bench.read(port_register(0, T14)), expected | 1 << 31)

        # reset in the middle of hyperframe 3
        bench.run_to(100 + 3 * HYPERFRAME + 4000)
        bench.rst_core_n = 0
        bench.run_to(bench.cycle + 2)
        bench.rst_core_n = 1
        bench.run_to(100 + 20480 + 4 * HYPERFRAME + 2048 + 2)
        self.assertEqual(bench.read(port_register(0, T14)), 0)
        status = bench.read(port_register(0, PORT_STATUS))
        self.assertEqual(status & 0xF, 0b1001)
        self.assertEqual(status >> 24, 4)

        # the two-cycle mark of transmit hyperframe 150
        mark = 100 + 150 * HYPERFRAME
        bench.run_to(mark)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) >> 2 & 1, 0)
        bench.run_to(mark + 20480 + 2048 - 1)
        self.assertEqual(bench.read(port_register(0, T14)) >> 31, 0)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) >> 24, 149)
        bench.run_to(mark + 20480 + 2048 + 2)
        self.assertEqual(bench.read(port_register(0, T14)), expected | 1 << 31)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) & 0xF, 0b0111)


class TestSlack(Case):
    def test_latest_calculation_and_opening(self, count):
        bench, stream, origin = basic_scenario(count, slack="latest")
        bench.run_to(11292 + 73 * 32 - 1)
        self.assertEqual(bench.model.ports[0].comp_valid, False)
        bench.run_to(11292 + 73 * 32)
        self.assertEqual(bench.model.ports[0].comp_valid, True)
        window = [w for w in bench.model.windows if w.kind == "calc"][0]
        self.assertEqual((window.earliest, window.latest), (13341, 13627))
        self.assertTrue(in_window(13500, window))
        self.assertFalse(in_window(13628, window))
        bench.run_to(14000)
        opened = bench.model.ports[0].open
        self.assertTrue(all(opened))
        self.assertEqual(bench.model.ports[0].delay[0], 640)

    def test_lock_loss_exact_in_both_modes(self, count):
        # lock lost at 19484: the frames at and after 19484 + 9 close, earlier ones carry samples
        for offset, last_open, first_closed in ((23, 19463, 19495), (21, 19461, 19493), (20, 19492, 19524)):
            for slack in ("earliest", "latest"):
                bench, stream, origin = basic_scenario(count, slack=slack, offset=offset, missing=(2,))
                self.assertEqual(lock_loss_frame(origin, 19484), first_closed)
                bench.record = True
                bench.run_to(first_closed + 32)
                payload = [bench.east[last_open + w][0][0] for w in range(2, 2 + payload_words(count))]
                self.assertTrue(all(payload), (offset, slack))
                self.assertEqual([bench.east[first_closed + w][0] for w in range(2, 32)], [(0, 0)] * 30)

    def test_latest_swap_copy(self, count):
        bench, stream, origin = basic_scenario(count, slack="latest")
        bench.run_to(14000)
        bench.write(SWAP, 1)
        boundary = origin + 2 * HYPERFRAME
        bench.run_to(boundary + 1)
        read = bench.model.read(map_address(0, 0))
        bench.finish(read)
        self.assertEqual(read.cycle, boundary + 128)
        self.assertEqual(bench.read(SWAP), 0)

    def test_copy_across_east_stop(self, count):
        bench, stream, origin = basic_scenario(count, slack="latest")
        bench.run_to(14000)
        bench.write(map_address(0, 32), 0x1F660)
        bench.write(SWAP, 1)
        boundary = origin + 2 * HYPERFRAME
        bench.run_to(boundary + 10)
        bench.write(EAST_CTRL, 0)
        self.assertLess(bench.cycle, boundary + 128)

        # the copy ends while stopped, and map reads go on
        read = bench.model.read(map_address(0, 0))
        bench.finish(read)
        self.assertEqual(read.cycle, boundary + 128)
        self.assertEqual(read.rdata, 0x1F660)
        self.assertEqual(bench.read(SWAP), 0)
        self.assertEqual(bench.read(port_register(0, PORT_STATUS)) >> 4 & 3, 0b01)
        self.assertEqual(bench.read(map_address(0, 32)), 0x1F660)


class TestSpeed(Case):
    def test_four_ports_40000_cycles(self, count):
        streams = [RemoteStream(n_containers=count, tx_origin=100 + 3 * n, round_trip=3000 + 5 * n, seed=n) for n in range(4)]
        bench = Bench(streams, release=RELEASE_OF_COUNT[count])
        bench.write(RING_TARGET, delay_ring_target(streams[0], 640))
        for n in range(4):
            enable_all(bench, n, halves=(0,))
        start_east(bench, 23)
        started = time.perf_counter()
        bench.run_to(40000)
        elapsed = time.perf_counter() - started
        self.assertEqual(bench.read(STATUS) & 0xFF, 0xFF)
        self.assertLess(elapsed, 60.0)



# RELEASES

STRAY_K285 = (0x00BC, 0b01, 0, 0, 0)
LOCKED_FROM = 3100 + HYPERFRAME + 40


def lock_losses(bench, port):
    return bench.read(port_register(port, PORT_STATUS)) >> 8 & 0xFF


class TestRelease(Case):
    def test_revision_and_idcode(self):
        self.assertEqual(ldc_id("1.2"), 0x4C440100)
        self.assertEqual(ldc_id("1.3"), 0x4C440101)
        self.assertEqual(ldc_id("2.0"), 0x4C440200)
        self.assertEqual(ldc_id("16"), 0x4C441600)
        self.assertEqual(idcode("1.2"), 0x14C44001)
        self.assertEqual(idcode("1.3"), 0x24C44001)
        self.assertEqual(idcode("2.0"), 0x34C44001)
        self.assertEqual(idcode("16"), 0x04C16001)
        self.assertEqual(idcode("1.3", manufacturer_id=0x7FF), 0x24C44FFF)
        self.assertEqual(idcode("16", manufacturer_id=0x7FF), 0x04C16FFF)
        for release, value in (("1.2", 0x4C440100), ("1.3", 0x4C440101), ("2.0", 0x4C440200), ("16", 0x4C441600)):
            bench = Bench([], release=release)
            self.assertEqual(bench.read(LDC_ID), value)
            self.assertEqual(bench.model.idcode(), idcode(release))
            bench.write(LDC_ID, 0)
            self.assertEqual(bench.read(LDC_ID), value)

    def test_count_from_the_release(self):
        for release, containers in (("1.2", 12), ("1.3", 12), ("2.0", 12), ("16", 16)):
            model = LdcModel(release)
            self.assertEqual(model.n_containers, containers, release)
            self.assertEqual(model.width, sample_width(containers), release)
            self.assertEqual([len(port.open) for port in model.ports], [containers] * 4, release)
        self.assertEqual(sorted({config.containers for config in RELEASES.values()}), sorted(RELEASE_OF_COUNT))

    def test_unknown_release(self):
        with self.assertRaises(ValueError):
            LdcModel(release="1.1")

    def losses_then_write(self, release, data):
        """Port 0 loses lock twice and port 1 once, then port 0's PORT_STATUS is written."""
        streams = [RemoteStream(tx_origin=100, round_trip=3000, missing=(2, 5)),
                   RemoteStream(tx_origin=100, round_trip=3200, missing=(2,), seed=2)]
        bench = Bench(streams, release=release)
        bench.write(port_register(0, TOFFSET), 777)
        bench.run_to(3100 + 5 * HYPERFRAME + 100)
        before = [bench.read(port_register(n, PORT_STATUS)) for n in range(2)]
        self.assertEqual([value >> 8 & 0xFF for value in before], [2, 1])
        bench.write(port_register(0, PORT_STATUS), data)
        after = [bench.read(port_register(n, PORT_STATUS)) for n in range(2)]
        self.assertEqual(after[0] & ~0xFF00, before[0] & ~0xFF00)
        self.assertEqual(after[1], before[1])
        self.assertEqual(bench.read(port_register(0, TOFFSET)), 777)
        return bench, after[0] >> 8 & 0xFF

    def test_write_clears_lock_losses(self):
        for data in (0, 0xFFFFFFFF, 0x0000FF00):
            bench, count = self.losses_then_write("1.3", data)
            self.assertEqual(count, 0, hex(data))

        # later losses count from 0
        bench.run_to(3100 + 7 * HYPERFRAME + 100)
        self.assertEqual(lock_losses(bench, 0), 0)
        model = bench.model
        model.step([STRAY_K285, IDLE_INPUT, IDLE_INPUT, IDLE_INPUT], 0)
        self.assertEqual(lock_losses(bench, 0), 1)
        self.assertEqual(lock_losses(bench, 1), 1)

    def test_release_1_2_ignores_the_write(self):
        bench, count = self.losses_then_write("1.2", 0xFFFFFFFF)
        self.assertEqual(count, 2)

    def test_clear_from_saturation(self):
        for release, expected in (("1.3", 0), ("1.2", 255)):
            bench = Bench([RemoteStream(tx_origin=100, round_trip=3000)], release=release)
            bench.run_to(LOCKED_FROM)
            bench.model.ports[0].lock_losses = 254
            bench.model.step([STRAY_K285] + [IDLE_INPUT] * 3, 0)
            bench.run_to(bench.cycle + 2 * HYPERFRAME)
            bench.model.step([STRAY_K285] + [IDLE_INPUT] * 3, 0)
            self.assertEqual(lock_losses(bench, 0), 255)
            bench.write(port_register(0, PORT_STATUS), 0x12345678)
            self.assertEqual(lock_losses(bench, 0), expected, release)

    def clear_near_loss(self, release, offset):
        """lock_losses after a clear served in cycle W and a stray K28.5 in cycle W + offset."""
        stream = RemoteStream(tx_origin=100, round_trip=3000)
        bench = Bench([stream], release=release)
        model = bench.model
        bench.run_to(LOCKED_FROM)
        write_cycle = LOCKED_FROM + 10
        loss_cycle = write_cycle + offset
        access = None
        while model.cycle <= max(write_cycle, loss_cycle):
            t = model.cycle
            if t == write_cycle:
                access = model.write(port_register(0, PORT_STATUS), 0)
            rx, txhf = bench.inputs(t)
            if t == loss_cycle:
                rx[0] = STRAY_K285
            model.step(rx, txhf)
        self.assertEqual(access.cycle, write_cycle)
        self.assertFalse(model.ports[0].locked)
        return lock_losses(bench, 0)

    def test_clear_wins_in_its_cycle(self):
        # The loss of W - 2 counts in W, the cycle of the clear.
        for offset, expected in ((-5, 0), (-3, 0), (-2, 0), (-1, 1), (0, 1), (3, 1)):
            self.assertEqual(self.clear_near_loss("1.3", offset), expected, offset)
        for offset in (-2, -1):
            self.assertEqual(self.clear_near_loss("1.2", offset), 1, offset)

    def test_writes_in_order(self):
        bench = Bench([RemoteStream(tx_origin=100, round_trip=3000, missing=(2,))])
        bench.run_to(3100 + 2 * HYPERFRAME + 100)
        model = bench.model
        first = model.write(port_register(0, TOFFSET), 5)
        clear = model.write(port_register(0, PORT_STATUS), 0)
        second = model.write(port_register(0, TOFFSET), 6)
        bench.finish(second)
        self.assertTrue(first.cycle < clear.cycle < second.cycle)
        self.assertEqual(lock_losses(bench, 0), 0)
        self.assertEqual(bench.read(port_register(0, TOFFSET)), 6)
