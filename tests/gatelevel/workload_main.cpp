#include <cstdio>
#include <memory>
#include <string>

#include "Vbdd_tb.h"
#include "Vbdd_tb___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto model = std::make_unique<Vbdd_tb>(context.get(), "TOP");

    const std::string saif_arg = context->commandArgsPlusMatch("saif=");
    if (saif_arg.empty()) {
        std::printf("WINDOW FAIL no +saif=FILE given\n");
        return 1;
    }
    const std::string saif = saif_arg.substr(std::string("+saif=").size());

    std::unique_ptr<VerilatedSaifC> values;
    std::unique_ptr<VerilatedSaifC> trace;
    uint64_t start = 0;
    bool opened = false;
    bool closed = false;
    while (!context->gotFinish()) {
        model->eval();
        const uint64_t now = context->time();
        const auto* root = model->rootp;

        // the bench's power window, with its start as time zero
        if (!opened && root->bdd_tb__DOT__window_start_ns >= 0.0) {
            // Verilator's SAIF counts a toggle for every bit that is high at its first dump, so the
            // values at this instant go to a file of their own and are subtracted afterwards.
            values = std::make_unique<VerilatedSaifC>();
            model->trace(values.get(), 99);
            values->open((saif + ".start").c_str());
            values->dump(0);
            values->dump(1);
            values->close();

            trace = std::make_unique<VerilatedSaifC>();
            model->trace(trace.get(), 99);
            trace->open(saif.c_str());
            trace->dump(0);
            start = now;
            opened = true;
            std::printf("WINDOW open at %llu ps\n", static_cast<unsigned long long>(now));
        } else if (opened && !closed) {
            trace->dump(now - start);
            if (root->bdd_tb__DOT__window_end_ns >= 0.0) {
                trace->close();
                closed = true;
                std::printf("WINDOW closed at %llu ps\n", static_cast<unsigned long long>(now));
            }
        }

        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    model->final();
    if (opened && !closed) trace->close();
    std::printf("WINDOW %s\n", closed ? "DONE" : "INCOMPLETE");
    return 0;
}
