// Bench run that writes the activity from time 0 to each requested time
#include "Vupam_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fcntl.h>
#include <fstream>
#include <string>
#include <sys/wait.h>
#include <unistd.h>
#include <vector>

struct Snapshot {
    std::string label;
    uint64_t time;
};

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

// The activity object writes its file only when closed, to the descriptor
// that it opened. A forked copy of the run points that descriptor at a file
// of its own and closes there, which leaves the run itself untouched.
static int descriptor_of(const std::string& path) {
    char wanted[4096];
    if (!realpath(path.c_str(), wanted)) return -1;
    for (int descriptor = 3; descriptor < 1024; ++descriptor) {
        char link[4096];
        const std::string entry = "/proc/self/fd/" + std::to_string(descriptor);
        const ssize_t length = readlink(entry.c_str(), link, sizeof(link) - 1);
        if (length <= 0) continue;
        link[length] = '\0';
        if (std::string(link) == wanted) return descriptor;
    }
    return -1;
}

static pid_t write_copy(VerilatedSaifC& saif, int descriptor, const std::string& path) {
    std::fflush(stdout);
    std::fflush(stderr);
    const pid_t child = fork();
    if (child != 0) return child;
    const int file = open(path.c_str(), O_CREAT | O_WRONLY | O_TRUNC, 0644);
    if (file < 0 || dup2(file, descriptor) < 0) _exit(1);
    close(file);
    saif.close();
    _exit(0);
}

int main(int argc, char** argv) {
    VerilatedContext context;
    context.commandArgs(argc, argv);
    context.traceEverOn(true);

    // Times in ns, one a line, and the folder for the files
    const std::string times_file = plusarg(context, "saif_times");
    const std::string folder = plusarg(context, "saif_folder");
    if (times_file.empty() || folder.empty()) {
        std::fprintf(stderr, "SAIF FAIL: +saif_times=FILE and +saif_folder=DIR are needed\n");
        return 1;
    }
    std::ifstream times_stream(times_file);
    if (!times_stream) {
        std::fprintf(stderr, "SAIF FAIL: cannot read %s\n", times_file.c_str());
        return 1;
    }

    // The model sets the time precision
    Vupam_tb bench{&context, ""};
    const double ticks_per_ns = std::pow(10.0, -9 - context.timeprecision());
    std::vector<Snapshot> snapshots;
    std::string label;
    while (times_stream >> label) {
        const double time_ns = std::stod(label);
        snapshots.push_back({label, static_cast<uint64_t>(std::llround(time_ns * ticks_per_ns))});
    }
    std::sort(snapshots.begin(), snapshots.end(),
              [](const Snapshot& a, const Snapshot& b) { return a.time < b.time; });

    VerilatedSaifC saif;
    bench.trace(&saif, 99);
    const std::string live = folder + "/live.saif";
    saif.open(live.c_str());
    const int descriptor = descriptor_of(live);
    unlink(live.c_str());
    if (descriptor < 0) {
        std::fprintf(stderr, "SAIF FAIL: no descriptor for %s\n", live.c_str());
        return 1;
    }

    // Run, with a copy written at each time
    std::vector<pid_t> children;
    size_t next = 0;
    bench.eval();
    saif.dump(context.time());
    while (!context.gotFinish() && bench.eventsPending()) {
        const uint64_t step = bench.nextTimeSlot();
        while (next < snapshots.size() && snapshots[next].time < step) {
            if (snapshots[next].time > context.time()) saif.dump(snapshots[next].time);
            children.push_back(write_copy(saif, descriptor, folder + "/at_" + snapshots[next].label + ".saif"));
            ++next;
        }
        context.time(step);
        bench.eval();
        saif.dump(step);
    }
    bench.final();

    // Whole run
    const double end_ns = context.time() / ticks_per_ns;
    children.push_back(write_copy(saif, descriptor, folder + "/at_end.saif"));
    int failed = 0;
    for (pid_t child : children) {
        int status = 0;
        if (child < 0 || waitpid(child, &status, 0) < 0 || !WIFEXITED(status) || WEXITSTATUS(status) != 0)
            ++failed;
    }
    for (size_t missed = next; missed < snapshots.size(); ++missed)
        std::printf("SAIF FAIL: the run ended at %.3f ns, before %s ns\n", end_ns, snapshots[missed].label.c_str());
    if (failed) std::printf("SAIF FAIL: %d activity files not written\n", failed);
    std::printf("SAIF end_ns %.3f\n", end_ns);
    return (failed || next < snapshots.size()) ? 1 : 0;
}
