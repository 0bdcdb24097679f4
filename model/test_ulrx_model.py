import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ulrx_model as model


def default_table():
    return [model.TableEntry(True, user % 4, user // 4 % 8) for user in range(model.USERS)]


class Crc32Test(unittest.TestCase):
    def test_against_zlib(self):
        generator = random.Random(1)
        for length in (0, 1, 3, 14, 100, 1500):
            data = bytes(generator.randrange(256) for _ in range(length))
            self.assertEqual(model.fcs(data), zlib.crc32(data).to_bytes(4, "little"))
            frame = data + model.fcs(data)
            self.assertEqual(zlib.crc32(frame), 0x2144DF1C)
            self.assertTrue(model.fcs_good(frame))

            broken = bytearray(frame)
            broken[generator.randrange(len(broken))] ^= 1 << generator.randrange(8)
            self.assertFalse(model.fcs_good(bytes(broken)))


class DelimiterTest(unittest.TestCase):
    def test_crc8_by_hand(self):
        # length 100 puts 0x0640 in bits 15..0, so bits 6, 9 and 10 are set.
        # Register after each bit: FF F9 F5 ED DD BD 7D FD FD FD FA F4 EF D9 B5 6D DA.
        # ~DA = 25 (0010 0101), reversed into bits 16..23 gives A4.
        self.assertEqual(model.delimiter_crc(0x0640), 0xA4)
        self.assertEqual(model.delimiter_word(100), 0x4EA40640)

    def test_padding_delimiter(self):
        # the usual zero-length delimiter bytes are 00 00 14 4E
        self.assertEqual(model.PADDING_DELIMITER, 0x4E140000)

    def test_rules(self):
        self.assertTrue(model.delimiter_good(model.delimiter_word(0)))
        self.assertTrue(model.delimiter_good(model.delimiter_word(0, eof=1)))
        self.assertTrue(model.delimiter_good(model.delimiter_word(14)))
        self.assertTrue(model.delimiter_good(model.delimiter_word(11454)))
        self.assertEqual(model.delimiter_length(model.delimiter_word(11454)), 11454)
        for length in list(range(1, 14)) + [11455, 16383]:
            self.assertFalse(model.delimiter_good(model.delimiter_word(length)), length)
        self.assertFalse(model.delimiter_good(model.delimiter_word(100, signature=0x4F)))
        self.assertFalse(model.delimiter_good(model.delimiter_word(100, crc=0x24)))


class HeaderTest(unittest.TestCase):
    def frame(self, fields, length):
        data = bytearray(length)
        for offset, value in fields:
            data[offset:offset + len(value)] = value
        return bytes(data)

    def test_data_without_options(self):
        data = self.frame([(0, b"\x08\x00"), (22, b"\x50\x12")], 40)
        status = model.parse_mpdu(data)
        self.assertEqual(status.frame_control, 0x0008)
        self.assertEqual(status.sequence_control, 0x1250)
        self.assertEqual(status.sequence_number, 0x125)
        self.assertEqual(status.type_subtype, 0b100000)
        self.assertFalse(status.qos or status.htc or status.addr4 or status.bsr)
        self.assertEqual(status.qos_control, 0)

    def test_qos_with_addr4_and_htc(self):
        data = self.frame([(0, b"\x88\x93"), (22, b"\x10\x00"), (30, b"\x05\x00"),
                           (32, b"\xcf\x12\x34\x56")], 60)
        status = model.parse_mpdu(data)
        self.assertTrue(status.addr4 and status.qos and status.htc and status.bsr)
        self.assertEqual(status.qos_control, 0x0005)
        self.assertEqual(status.tid, 5)
        self.assertEqual(status.ht_control, 0x563412CF)
        self.assertEqual(status.type_subtype, 0b101000)
        self.assertEqual(status.line >> 96, 0b1111)

    def test_qos_without_addr4(self):
        data = self.frame([(0, b"\x88\x01"), (24, b"\x07\x00"), (26, b"\xcf\x00\x00\x00")], 40)
        status = model.parse_mpdu(data)
        self.assertFalse(status.addr4)
        self.assertFalse(status.htc)
        self.assertEqual(status.tid, 7)
        self.assertEqual(status.ht_control, 0)

    def test_management_htc(self):
        data = self.frame([(0, b"\xd0\x90"), (24, b"\x0f\x00\x00\x80")], 40)
        status = model.parse_mpdu(data)
        self.assertTrue(status.htc and status.bsr)
        self.assertFalse(status.qos)
        self.assertEqual(status.ht_control, 0x8000000F)
        self.assertFalse(status.writes_bsr)
        status.fcs_ok = True
        self.assertEqual(status.bsr_entry, 1 << 27 | 1 << 26 | 1 << 25)

    def test_short_frame_reads_zero(self):
        data = self.frame([(0, b"\x88\x80"), (22, b"\x33\x44")], 28)
        status = model.parse_mpdu(data, truncated=True)
        self.assertEqual(status.sequence_control, 0x4433)
        self.assertEqual(status.ht_control, 0)
        self.assertFalse(status.bsr or status.fcs_ok)
        self.assertTrue(status.qos and status.htc)


    def test_management_htc_after_address4(self):
        data = self.frame([(0, b"\xd0\x83"), (24, b"\x0f\x00\x00\x00"), (30, b"\xcf\x00\x00\x80")], 40)
        status = model.parse_mpdu(data)
        self.assertTrue(status.addr4 and status.htc and status.bsr)
        self.assertEqual(status.ht_control, 0x800000CF)

    def test_fields_cut_by_the_end(self):
        # Each frame ends one byte into a field, whose byte there is non-zero.
        status = model.parse_mpdu(self.frame([(0, b"\x88\x00"), (22, b"\x70")], 23))
        self.assertEqual(status.sequence_control, 0)
        self.assertEqual(status.frame_control, 0x0088)

        status = model.parse_mpdu(self.frame([(0, b"\x88\x00"), (22, b"\x50\x12"), (24, b"\x09")], 25))
        self.assertEqual(status.sequence_number, 0x125)
        self.assertTrue(status.qos)
        self.assertEqual((status.qos_control, status.tid), (0, 0))

        status = model.parse_mpdu(self.frame([(0, b"\x88\x03"), (30, b"\x09")], 31))
        self.assertTrue(status.qos and status.addr4)
        self.assertEqual(status.tid, 0)
        status = model.parse_mpdu(self.frame([(0, b"\x88\x03"), (30, b"\x09")], 32))
        self.assertEqual(status.tid, 9)

        status = model.parse_mpdu(self.frame([(0, b"\xd0\x80"), (24, b"\x0f\xff\xff")], 27))
        self.assertTrue(status.htc)
        self.assertEqual(status.ht_control, 0)
        self.assertFalse(status.bsr)
        status.fcs_ok = True
        self.assertEqual(status.bsr_entry, 0)
        status = model.parse_mpdu(self.frame([(0, b"\xd0\x80"), (24, b"\x0f\xff\xff")], 28))
        self.assertTrue(status.bsr)
        self.assertEqual(status.ht_control, 0x00FFFF0F)


class ScoreboardTest(unittest.TestCase):
    def test_window_move(self):
        session = model.BlockAckSession(start=0)
        for sequence_number in range(1024):
            session.update(sequence_number)
        session.update(1034)
        self.assertEqual(session.start, 11)
        line = session.line(0)
        self.assertEqual(line & 0x7FF, 1 << 10)
        self.assertEqual(line >> 11, (1 << 117) - 1)
        for index in range(1, 8):
            self.assertEqual(session.line(index), (1 << 128) - 1)

    def test_old_sequence_number(self):
        session = model.BlockAckSession(start=100)
        session.update(100 - 5)
        session.update(100 + 2048)
        self.assertEqual(session.start, 100)
        self.assertEqual(session.bits, 0)

    def test_session_match(self):
        session = model.BlockAckSession(user=3, tid=5, start=0)
        status = model.parse_mpdu(model.mac_frame(0x0088, bytes(8), qos_control=5))
        self.assertTrue(session.accepts(3, status))
        self.assertFalse(session.accepts(4, status))
        self.assertFalse(session.accepts(3, status, dropped=True))
        status.fcs_ok = False
        self.assertFalse(session.accepts(3, status))
        status = model.parse_mpdu(model.mac_frame(0x0008, bytes(8)))
        self.assertFalse(model.BlockAckSession(user=3, tid=0).accepts(3, status))

    def test_jumps_against_set_model(self):
        generator = random.Random(7)
        for jump in range(1, 4096):
            start = generator.randrange(4096)
            session = model.BlockAckSession(start=start)
            received = set()
            window_start = start
            arrivals = [(start + generator.randrange(1024)) % 4096 for _ in range(8)]
            arrivals += [(start + jump) % 4096, (start + jump + generator.randrange(4096)) % 4096]
            for sequence_number in arrivals:
                session.update(sequence_number)
                window_start = self.set_update(received, window_start, sequence_number)
                self.assertEqual(session.start, window_start, jump)
                self.assertEqual(session.bits, self.set_bits(received, window_start), jump)

    @staticmethod
    def in_window(start, sequence_number):
        return (sequence_number - start) % 4096 < 1024

    def set_update(self, received, start, sequence_number):
        if self.in_window(start, sequence_number):
            received.add(sequence_number)
        elif (sequence_number - start) % 4096 < 2048:
            start = (sequence_number - 1023) % 4096
            for old in [s for s in received if not self.in_window(start, s)]:
                received.remove(old)
            received.add(sequence_number)
        return start

    @staticmethod
    def set_bits(received, start):
        bits = 0
        for offset in range(1024):
            sequence_number = (start + offset) % 4096
            if sequence_number in received:
                bits |= 1 << sequence_number % 1024
        return bits


class ReceiverTest(unittest.TestCase):
    def test_bad_delimiter_then_good(self):
        lost = model.mac_frame(0x0008, 40)
        kept = model.mac_frame(0x0088, 61, qos_control=3)
        words = model.build_psdu([model.Subframe(lost, fault="crc8"), model.Subframe(kept)])
        receiver = model.Receiver(default_table()).run(model.psdu_words(1, 6, words))

        self.assertEqual(len(receiver.mpdus), 1)
        mpdu = receiver.mpdus[0]
        self.assertEqual(mpdu.data, kept)
        self.assertEqual(mpdu.data[26:87], bytes(range(61)))
        self.assertTrue(mpdu.status.fcs_ok)
        self.assertEqual(mpdu.status.tid, 3)
        self.assertEqual(receiver.counters[2].values(), [1, 0, 1, 0, 0])

    def test_truncation(self):
        frame = model.mac_frame(0x0008, bytes(100))
        words = model.build_psdu([model.Subframe(frame)] * 2)
        cut = words[:len(words) // 2 + 3]
        stream = model.psdu_words(0, 0, cut, last=False) + model.psdu_words(0, 0, words)
        receiver = model.Receiver(default_table()).run(stream)

        self.assertEqual([m.status.truncated for m in receiver.mpdus], [False, True, False, False])
        self.assertEqual(receiver.mpdus[1].status.length, 8)
        self.assertEqual(receiver.counters[0].values(), [4, 0, 0, 1, 0])

    def test_dispatch_drops(self):
        table = default_table()
        table[5] = model.TableEntry(False, 1, 1)
        table[6] = model.TableEntry(True, 2, model.LANE_CONTEXTS + 1)
        words = model.build_psdu([model.Subframe(model.mac_frame(0x0008, bytes(10)))])
        stream = model.psdu_words(3, 5, words) + model.psdu_words(3, 6, words)
        receiver = model.Receiver(table).run(stream)

        self.assertEqual(receiver.mpdus, [])
        self.assertEqual(receiver.dropped_words, [0, 0, 0, len(words)])
        self.assertEqual(receiver.counters[2].context_errors, len(words))


class PageTest(unittest.TestCase):
    def status(self, length):
        return model.parse_mpdu(bytes(length))

    def test_segments(self):
        statuses = [self.status(130 * 16), self.status(126 * 16 - 3), self.status(20)]
        descriptors = model.page_descriptors(4, statuses, [7, 8, 9])
        fields = [(d.mpdu_end, d.page_end, d.address >> 7, d.address & 0x7F, d.lines)
                  for d in descriptors]
        self.assertEqual(fields, [(False, True, 7, 0, 128), (True, False, 8, 0, 2),
                                  (True, True, 8, 2, 126), (True, False, 9, 0, 2)])
        self.assertEqual(descriptors[2].value & 0xF, 13)
        self.assertEqual(descriptors[0].value & ((1 << 29) - 1), 0)

    def test_dry_pool(self):
        statuses = [self.status(129 * 16), self.status(32)]
        descriptors = model.page_descriptors(0, statuses, [3, None, 4])
        fields = [(d.mpdu_end, d.page_end, d.address, d.lines, d.dropped) for d in descriptors]
        self.assertEqual(fields, [(False, True, 3 << 7, 128, False), (True, False, 0, 0, True),
                                  (True, False, 4 << 7, 2, False)])
        self.assertEqual(descriptors[1].value >> 26 & 1, 1)


if __name__ == "__main__":
    unittest.main()
