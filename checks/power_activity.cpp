#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vpower_window.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace {

struct Net {
    std::string name;
    const void* data;
    int bytes;
    int width;
    bool bus;
    int right;
    int step;
    uint64_t value;
    size_t first;
};

uint64_t read(const Net& net) {
    switch (net.bytes) {
    case 1: return *static_cast<const uint8_t*>(net.data);
    case 2: return *static_cast<const uint16_t*>(net.data);
    case 4: return *static_cast<const uint32_t*>(net.data);
    default: return *static_cast<const uint64_t*>(net.data);
    }
}

double plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.empty()) {
        std::fprintf(stderr, "power_activity: +%s is needed\n", name);
        std::exit(1);
    }
    return std::atof(match.c_str() + std::strlen(name) + 2);
}

}  // namespace

// Every net of the dut is read once the simulation has settled at each time step, so a net that
// changes and changes back within one instant makes no toggle, as a glitch of zero width draws no
// power in this zero-delay model.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vpower_window> top{new Vpower_window{context.get(), ""}};

    const double ps_per_ns = 1e3;
    const uint64_t start = static_cast<uint64_t>(plusarg(context.get(), "window_start_ns") * ps_per_ns + 0.5);
    const uint64_t end = start + static_cast<uint64_t>(plusarg(context.get(), "window_ns") * ps_per_ns + 0.5);
    const std::string activity = std::string(context->commandArgsPlusMatch("activity")).substr(10);
    if (context->timeprecision() != -12) {
        std::fprintf(stderr, "power_activity: the model counts time in 1e%d s, not in ps\n", context->timeprecision());
        return 1;
    }

    std::vector<Net> nets;
    size_t bits = 0;
    for (const auto& scope : *context->scopeNameMap()) {
        if (std::strcmp(scope.first, "power_window.bench.dut") != 0 || !scope.second->varsp()) continue;
        for (const auto& var : *scope.second->varsp()) {
            const VerilatedVar& props = var.second;
            Net net{};
            net.name = var.first;
            if (!net.name.empty() && net.name[0] == '\\') net.name = net.name.substr(1, net.name.find_last_not_of(' '));
            net.data = props.datap();
            net.bus = props.pdims() > 0;
            net.width = net.bus ? props.packedRanges()[0].elements() : 1;
            net.right = net.bus ? props.packedRanges()[0].right() : 0;
            net.step = net.bus && props.packedRanges()[0].left() < net.right ? -1 : 1;
            net.bytes = net.width <= 8 ? 1 : net.width <= 16 ? 2 : net.width <= 32 ? 4 : 8;
            if (props.udims() || net.width > 64) {
                std::fprintf(stderr, "power_activity: %s is wider than 64 bits or an array\n", net.name.c_str());
                return 1;
            }
            net.first = bits;
            bits += net.width;
            nets.push_back(net);
        }
    }
    if (nets.empty()) {
        std::fprintf(stderr, "power_activity: no public net under power_window.bench.dut\n");
        return 1;
    }
    std::vector<uint64_t> since(bits, start);
    std::vector<uint64_t> high(bits, 0);
    std::vector<uint64_t> toggles(bits, 0);

    // the values at the start of the window are taken at the first step at or after it
    bool counting = false;
    auto sample = [&](uint64_t now) {
        const uint64_t at = now < end ? now : end;
        for (Net& net : nets) {
            const uint64_t value = read(net);
            if (!counting) {
                net.value = value;
                continue;
            }
            for (uint64_t changed = value ^ net.value; changed; changed &= changed - 1) {
                const size_t bit = net.first + __builtin_ctzll(changed);
                ++toggles[bit];
                if (net.value >> __builtin_ctzll(changed) & 1) high[bit] += at - since[bit];
                since[bit] = at;
            }
            net.value = value;
        }
    };

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (now >= start && now <= end) {
            sample(now);
            counting = true;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (!counting || context->time() < end) {
        std::fprintf(stderr, "power_activity: the run ended at %" PRIu64 " ps, before the end of the window\n",
                     context->time());
        return 1;
    }

    // one line for each bit: net name, toggles, and high time in ns
    FILE* output = std::fopen(activity.c_str(), "w");
    if (!output) return 1;
    for (const Net& net : nets) {
        for (int index = 0; index < net.width; ++index) {
            const size_t bit = net.first + index;
            const uint64_t stay = net.value >> index & 1 ? end - since[bit] : 0;
            std::string name = net.name;
            if (net.bus) name += "[" + std::to_string(net.right + net.step * index) + "]";
            std::fprintf(output, "%s\t%" PRIu64 "\t%.3f\n", name.c_str(), toggles[bit], (high[bit] + stay) / ps_per_ns);
        }
    }
    return std::fclose(output) == 0 ? 0 : 1;
}
