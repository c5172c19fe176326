from model.cta_model import observation_beats, residual_beats, score_beat, decode_beat, \
    Pose, TrackRow, ModelWord, CtaModel, to_signed


def test_empty_observation_beat():
    assert observation_beats(3, 7, []) == [0x4001F1]


def test_observation_packing():
    beat = observation_beats(2, 0x1234, [(5, 100, 200)])[0]
    entry = 5 | 100 << 7 | 200 << 22
    assert beat == 0x1 | 0x20 | 0x1234 << 6 | 1 << 22 | 1 << 23 | entry << 26
    assert (beat >> 26) & 0x7F == 5
    assert (beat >> 33) & 0x7FFF == 100
    assert (beat >> 48) & 0x7FFF == 200


def test_observation_beats_split_by_six():
    entries = [(k, 0x7FFF, 0x7FFF) for k in range(7)]
    beats = observation_beats(1, 9, entries)
    assert len(beats) == 2
    first, second = decode_beat(beats[0]), decode_beat(beats[1])
    assert (first["last"], len(first["entries"])) == (0, 6)
    assert (second["last"], second["entries"]) == (1, [(6, 0x7FFF, 0x7FFF)])
    assert beats[0] >> 248 == 0
    assert beats[0] >> 247 == 1
    assert beats[1] >> 63 == 0


def test_score_beat():
    beat = score_beat(1, 1, 0xABCD, 0x1357, 48, 3, 1, 1)
    assert beat == 0x2 | 0x10 | 0x40 | 0xABCD << 7 | 0x1357 << 23 | 48 << 39 | 3 << 47 | 1 << 55 | 1 << 56
    assert beat >> 57 == 0
    assert decode_beat(beat) == {"type": "score", "camera": 1, "controller": 1, "frame": 0xABCD,
                                 "tag": 0x1357, "inliers": 48, "stale": 3, "late": 1, "refine": 1}


def test_residual_beats_split_by_five():
    entries = [(k, -k, k - 20) for k in range(11)]
    beats = residual_beats(0x4242, entries)
    assert [decode_beat(beat)["entries"] for beat in beats] == [entries[0:5], entries[5:10], entries[10:]]
    assert [(beat >> 20) & 7 for beat in beats] == [5, 5, 1]
    assert all(beat >> 218 == 0 for beat in beats)
    single = residual_beats(1, [(127, -1, -32768)])[0]
    assert single == 0x3 | 1 << 4 | 1 << 20 | (127 | 0xFFFF << 7 | 0x8000 << 23) << 23


def test_residuals_saturate_to_16_bits():
    model = CtaModel()
    model.axi_write(0x01C, 1)
    model.axi_write(0x014, (1 << 25) - 1)
    model.axi_write(0x040, 0xFFFF | 0xFFFF << 16)
    model.tracks[0][0] = TrackRow(px=0, py=0x7FFF, led_id=0, id_valid=1, live=1, matched=1, stamp=5)
    model.model[0].refs[0] = 0
    model.model[0].x = 2000
    model.model[0].y = -2000
    model.last_frame[0] = 5
    pose = Pose([16384, 0, 0, 0, 16384, 0, 0, 0, 16384], 0, 0, 100, 0, 0, 1, 5, 9)
    beats = model.pose(pose.pack())
    assert decode_beat(beats[0])["entries"] == [(0, 32767, -32768)]
    assert decode_beat(beats[1])["inliers"] == 1


def test_pose_word_fields():
    pose = Pose([-16384, 1, 2, 3, 4, 5, 6, 7, 8], -1, 524287, -524288, 3, 1, 1, 0xFEDC, 0x1234)
    word = pose.pack(ignored=0xFFFF)
    assert word & 0xFFFF == 0xC000
    assert (word >> 144) & 0xFFFFF == 0xFFFFF
    assert (word >> 204) & 0xF == 0xF
    assert (word >> 208) & 0xFFFF == 0xFEDC
    assert word >> 240 == 0xFFFF
    assert Pose.unpack(word) == pose


def test_track_row_fields():
    assert TrackRow(px=0x7FFF).pack() == 0x7FFF
    assert TrackRow(vx=-1).pack() == 0x1FF << 30
    assert TrackRow(vy=-256).pack() == 0x100 << 39
    assert TrackRow(led_id=127, id_valid=1, live=1, matched=1).pack() == 0x3FF << 48
    assert TrackRow(stamp=15, miss=3).pack() == 0x3F << 58
    row = TrackRow(1, 2, -3, 4, 5, 1, 1, 0, 9, 2)
    assert TrackRow.unpack(row.pack()) == row
    assert to_signed(0x100, 9) == -256


def test_model_word_fields():
    word = ModelWord(-1, 2, -2048, [127, 0, 1, 126])
    assert word.pack() == 0xFFF | 2 << 12 | 0x800 << 24 | 127 << 36 | 1 << 50 | 126 << 57
    assert ModelWord.unpack(word.pack()) == word
    assert ModelWord().pack() == sum(127 << (36 + 7 * camera) for camera in range(4))
