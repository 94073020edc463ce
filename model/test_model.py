import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import projector_model as model
import workload
from make_cases import lcg, random_brick


def segment(u0, v0, du=0, dv=0, w0=0, count=1, lane=0, mode=model.FORWARD, value=0):
    return {"u0": u0, "v0": v0, "du": du, "dv": dv, "w0": w0,
            "count": count, "lane": lane, "mode": mode, "value": value}


def random_segment(draws, mode=model.FORWARD, value=0):
    return segment(u0=next(draws) % (12 << 16) - (2 << 16),
                   v0=next(draws) % (12 << 16) - (2 << 16),
                   du=model.to_signed(next(draws), 18),
                   dv=model.to_signed(next(draws), 18),
                   w0=next(draws) % 16,
                   count=next(draws) % 17,
                   lane=next(draws) % 2,
                   mode=mode, value=value)


def weight_list(u, v):
    return [weight for _, _, weight in model.weights(u, v)]


# WEIGHTS

def test_centred_weights():
    assert weight_list(0x8000, 0x8000) == [1024, 1024, 1024, 1024]
    assert weight_list(0x38000, 0x58000) == [1024, 1024, 1024, 1024]


def test_weights_at_zero_fraction():
    for fv in (0, 1, 2048, 4095):
        gv = 4096 - fv
        weights = weight_list(3 << 16, (2 << 16) + (fv << 4))
        assert weights[0] == gv and weights[1] == 0 and weights[3] == 0, (fv, weights)
    assert weight_list(0, 0) == [4096, 0, 0, 0]


def test_truncated_weights():
    u = (5 << 16) + (1000 << 4) + 7
    v = (2 << 16) + (3000 << 4) + 15
    assert weight_list(u, v) == [828, 267, 2267, 732]


def test_weight_sum_bound():
    draws = lcg(7)
    for _ in range(20000):
        u = model.to_signed(next(draws), 32)
        v = model.to_signed(next(draws), 32)
        total = sum(weight_list(u, v))
        assert 4093 <= total <= 4096, (u, v, total)


def test_footprint_voxels():
    assert [(x, y) for x, y, _ in model.weights(0x28000, -0x8000)] == [(2, -1), (3, -1), (2, 0), (3, 0)]


# BACKPROJECTION ARITHMETIC

def test_rounding_half_up():
    assert model.rounded_product(1, 2048) == 1
    assert model.rounded_product(-1, 2048) == 0
    assert model.rounded_product(-1, 2049) == -1
    assert model.rounded_product(3, 4096) == 3


def test_saturation():
    assert model.saturate(model.INT32_MAX + 1) == model.INT32_MAX
    assert model.saturate(model.INT32_MIN - 1) == model.INT32_MIN
    brick = model.empty_brick()
    brick[model.voxel_index(0, 0, 0, 0)] = model.INT32_MAX - 2
    brick[model.voxel_index(1, 0, 0, 0)] = model.INT32_MIN + 2
    model.backproject(brick, segment(0, 0, mode=model.BACKPROJECTION, value=5))
    model.backproject(brick, segment(0, 0, lane=1, mode=model.BACKPROJECTION, value=-5))
    assert brick[model.voxel_index(0, 0, 0, 0)] == model.INT32_MAX
    assert brick[model.voxel_index(1, 0, 0, 0)] == model.INT32_MIN
    model.backproject(brick, segment(0, 0, mode=model.BACKPROJECTION, value=-1))
    assert brick[model.voxel_index(0, 0, 0, 0)] == model.INT32_MAX - 1


def test_order_hazard_found():
    up = segment(0, 0, mode=model.BACKPROJECTION, value=10)
    down = segment(0, 0, mode=model.BACKPROJECTION, value=-3)
    brick = model.empty_brick()
    assert model.order_hazards(brick, [up, down]) == []
    brick[0] = model.INT32_MAX - 4
    assert model.order_hazards(brick, [up, down]) == [0]
    assert model.order_hazards(brick, [up, up]) == []


# ERRORS.SATURATED

def test_saturated_bit():
    upper = model.voxel_index(0, 0, 0, 0)
    lower = model.voxel_index(1, 0, 0, 0)
    onto_limits = [segment(0, 0, mode=model.BACKPROJECTION, value=9),
                   segment(0, 0, lane=1, mode=model.BACKPROJECTION, value=-9)]
    brick = model.empty_brick()
    brick[upper] = model.INT32_MAX - 9
    brick[lower] = model.INT32_MIN + 9
    assert model.run_with_errors(brick, onto_limits)[1] == 0
    assert brick[upper] == model.INT32_MAX and brick[lower] == model.INT32_MIN

    # forward steps over the limits and updates back inside leave it clear
    forward = [segment(0, 0, count=16), segment(0, 0, count=16, lane=1)]
    inward = [segment(0, 0, mode=model.BACKPROJECTION, value=-1),
              segment(0, 0, lane=1, mode=model.BACKPROJECTION, value=1)]
    assert model.run_with_errors(list(brick), forward + inward)[1] == 0

    # one past either limit sets it
    for lane, value in ((0, 1), (1, -1)):
        past = list(brick)
        step = segment(0, 0, lane=lane, mode=model.BACKPROJECTION, value=value)
        assert model.run_with_errors(past, [step])[1] == model.ERROR_SATURATED, lane
        assert past == brick

    # sticky through a stream that clamps nothing
    assert model.run_with_errors(brick, forward + inward, model.ERROR_SATURATED)[1] == model.ERROR_SATURATED


def test_saturated_write_one_to_clear():
    errors = model.ERROR_SATURATED | 2
    assert model.write_errors(errors, 0) == errors
    assert model.write_errors(errors, 7) == model.ERROR_SATURATED
    assert model.write_errors(errors, model.ERROR_SATURATED) == 2
    assert model.write_errors(errors, 0xFFFFFFFF) == 0


def test_workload_clamps_nothing():
    back = workload.descriptors(model.BACKPROJECTION)
    brick = random_brick(back)
    assert model.run_with_errors(brick, back)[1] == 0


# FORWARD AND TRANSPOSE

def test_exact_transpose():
    draws = lcg(11)
    for _ in range(12):
        descriptor = random_segment(draws, mode=model.BACKPROJECTION, value=4096)
        back = model.empty_brick()
        model.backproject(back, descriptor)

        forward = dict(descriptor, mode=model.FORWARD, value=0)
        lane = descriptor["lane"]
        for w in range(model.PLANES):
            for v in range(model.SIZE):
                for u in range(model.SIZE):
                    index = model.voxel_index(lane, w, v, u)
                    one_hot = model.empty_brick()
                    one_hot[index] = 1
                    assert back[index] == model.forward_sum(one_hot, forward), (descriptor, index)
        other = [back[model.voxel_index(1 - lane, w, v, u)]
                 for w in range(model.PLANES) for v in range(model.SIZE) for u in range(model.SIZE)]
        assert not any(other)


def test_negative_sum_word():
    brick = model.empty_brick(model.INT32_MIN)
    descriptor = segment(2 << 16, 5 << 16, count=16, value=0x1A7)
    assert model.forward_sum(brick, descriptor) == -(1 << 47)
    assert model.forward_word(brick, descriptor) == (0xA7 << 56) | ((1 << 56) - (1 << 47))


# CLIPPING

def test_clip_at_last_plane():
    ones = model.empty_brick(1)
    for count in (4, 16, 31):
        descriptor = segment(1 << 16, 1 << 16, w0=12, count=count)
        assert [w for _, _, w in model.steps(descriptor)] == [12, 13, 14, 15]
        assert model.forward_sum(ones, descriptor) == 4 * 4096
    back = model.empty_brick()
    model.backproject(back, segment(1 << 16, 1 << 16, w0=12, count=16, mode=model.BACKPROJECTION, value=4096))
    assert sum(back) == 4 * 4096


def test_clip_at_border():
    ones = model.empty_brick(1)
    assert model.forward_sum(ones, segment(0x78000, 3 << 16)) == 2048
    assert model.forward_sum(ones, segment(-0x4000, 3 << 16)) == 3072
    assert model.forward_sum(ones, segment(-0x8000, -0x8000)) == 1024
    assert model.forward_sum(ones, segment(-100 << 16, 3 << 16)) == 0
    back = model.empty_brick()
    model.backproject(back, segment(0x78000, 0x78000, mode=model.BACKPROJECTION, value=4096))
    assert back[model.voxel_index(0, 0, 7, 7)] == 1024
    assert sum(back) == 1024


def test_count_zero():
    draws = lcg(3)
    brick = [model.to_signed(next(draws), 32) for _ in range(model.VOXELS)]
    descriptor = segment(1 << 16, 1 << 16, count=0, value=0x5C)
    assert model.forward_word(brick, descriptor) == 0x5C << 56
    before = list(brick)
    model.backproject(brick, dict(descriptor, mode=model.BACKPROJECTION, value=-123456))
    assert brick == before


def test_stream_order():
    brick = model.empty_brick(10)
    stream = [
        segment(0, 0, value=1),
        segment(0, 0, mode=model.BACKPROJECTION, value=-7),
        segment(0, 0, value=2),
    ]
    assert model.run(brick, stream) == [(1 << 56) | 40960, (2 << 56) | 12288]
    assert brick[0] == 3


# DESCRIPTOR AND BRICK LAYOUT

def test_descriptor_fields():
    assert model.pack_descriptor(segment(0, 0, count=1)) == 1 << 88
    assert model.pack_descriptor(segment(0, 0, count=0, lane=1, mode=1)) == 3 << 93
    assert model.pack_descriptor(segment(-1, 0, count=0)) == 0xFFFFFF
    assert model.pack_descriptor(segment(0, 0, dv=-1, count=0)) == 0x3FFFF << 66
    assert model.pack_descriptor(segment(0, 0, count=0, value=-1)) == 0xFFFFFFFF << 96
    draws = lcg(5)
    for _ in range(200):
        descriptor = random_segment(draws, value=model.to_signed(next(draws), 32))
        assert model.unpack_descriptor(model.pack_descriptor(descriptor)) == descriptor


def test_beat_layout():
    assert model.bank_of(6, 5, lane=1) == 6
    assert model.word_address(6, 5, 3) == 27
    brick = model.empty_brick()
    brick[model.voxel_index(1, 3, 5, 6)] = -2
    beats = model.brick_to_beats(brick)
    assert [index for index, beat in enumerate(beats) if beat] == [311]
    assert beats[311] == 0xFFFFFFFE << 32

    draws = lcg(9)
    brick = [model.to_signed(next(draws), 32) for _ in range(model.VOXELS)]
    beats = model.brick_to_beats(brick)
    assert len(beats) == 512
    assert model.beats_to_brick(beats) == brick
    assert model.brick_to_beats(model.beats_to_brick(beats)) == beats


# WORKLOAD

def test_workload_view_zero():
    descriptors = workload.descriptors(model.FORWARD)
    print("workload, first descriptors of view 0:")
    for descriptor in descriptors[:4]:
        print("  " + " ".join(f"{name}={descriptor[name]}" for name in
                              ("u0", "v0", "du", "dv", "w0", "count", "lane", "value")))
    assert descriptors[0] == segment(-32768, -32768, du=-65536, dv=65536, w0=0, count=1)
    assert descriptors[1] == segment(73271, -2757, du=-65536, dv=65536, w0=5, count=3, value=1)
    assert workload.increments(15) == (65536, -30583)
    assert workload.backprojection_value(0, 1) == -400521


def test_workload_segments_inside():
    for descriptor in workload.descriptors(model.BACKPROJECTION):
        assert 1 <= descriptor["count"] <= 16 - descriptor["w0"]
        positions = list(model.steps(descriptor))
        assert len(positions) == descriptor["count"]
        for u, v, _ in (positions[0], positions[-1]):
            assert model.footprint(u, v), descriptor


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
