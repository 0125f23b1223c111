#include "Vpower_tb.h"
#include "verilated.h"

#include <cstdlib>
#include <memory>
#include <string>

// With +keep_going the run goes on past a $finish from the bench until the
// dump window has ended, because the gate-level run stops the bench at its
// first record mismatch, long before the power windows.
int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vpower_tb>(context.get(), "TOP");

    const bool keep_going = std::string(context->commandArgsPlusMatch("keep_going")) != "";
    const std::string end_arg = context->commandArgsPlusMatch("end_ns=");
    const double end_ps = end_arg.empty() ? 0.0 : std::atof(end_arg.c_str() + 8) * 1000.0;
    bool bench_stopped = false;

    while (true) {
        top->eval();
        if (context->gotFinish()) {
            if (!keep_going || end_ps <= 0.0 || context->time() >= end_ps) break;
            if (!bench_stopped) VL_PRINTF("POWER bench stopped at %llu ps, run goes on to the window end\n",
                                          static_cast<unsigned long long>(context->time()));
            bench_stopped = true;
            context->gotFinish(false);
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    return 0;
}
