VIEWS = 16
RAYS = 64
ONE = 65536
ENGINE_PLANES = 32
LANE_PLANES = 16


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def increments(view):
    du = divide_toward_zero((2 * view - 15) * ONE, 15)
    dv = divide_toward_zero((15 - 2 * ((5 * view) % 16)) * ONE, 15)
    return du, dv


def entry(view, ray):
    plane = (5 * ray + 3 * view) % ENGINE_PLANES
    u = (ray % 8) * ONE + ((ray * 40503 + view * 9973) % ONE) - ONE // 2
    v = (ray // 8) * ONE + ((ray * 30011 + view * 7919) % ONE) - ONE // 2
    return plane, u, v


def touches_brick(u, v):
    return -1 <= (u >> 16) <= 7 and -1 <= (v >> 16) <= 7


def segments():
    """Geometry of every lane segment, in the order view, ray, lane."""
    result = []
    for view in range(VIEWS):
        du, dv = increments(view)
        for ray in range(RAYS):
            plane, u, v = entry(view, ray)
            for lane in range(2):
                first = LANE_PLANES * lane
                last = LANE_PLANES * lane + LANE_PLANES
                kept = [p for p in range(first, last)
                        if touches_brick(u + (p - plane) * du, v + (p - plane) * dv)]
                if not kept:
                    continue

                # a straight ray leaves no gap inside the kept run
                assert kept == list(range(kept[0], kept[-1] + 1))
                u0 = u + (kept[0] - plane) * du
                v0 = v + (kept[0] - plane) * dv
                assert -(1 << 23) <= u0 < (1 << 23) and -(1 << 23) <= v0 < (1 << 23)
                result.append({
                    "view": view, "ray": ray,
                    "u0": u0, "v0": v0, "du": du, "dv": dv,
                    "w0": kept[0] - LANE_PLANES * lane, "count": len(kept), "lane": lane,
                })
    return result


def forward_value(view, ray):
    return (64 * view + ray) % 256


def backprojection_value(view, ray):
    word = (ray * 2654435761 + view * 40503) % (1 << 32)
    signed = word - (1 << 32) if word >> 31 else word
    return signed >> 12


def descriptors(mode):
    """Workload descriptors with the fields of the model's unpack_descriptor (mode 1 is backprojection)."""
    result = []
    for segment in segments():
        view, ray = segment["view"], segment["ray"]
        descriptor = {name: segment[name] for name in ("u0", "v0", "du", "dv", "w0", "count", "lane")}
        descriptor["mode"] = mode
        descriptor["value"] = backprojection_value(view, ray) if mode else forward_value(view, ray)
        result.append(descriptor)
    return result


def total_steps(mode=0):
    return sum(descriptor["count"] for descriptor in descriptors(mode))
