BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -O2 -g
CXXFLAGS += -std=c++17 -Wall -Wextra -Iinclude
ARFLAGS = rcs

SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
TOOLS := ripgen riprast rippack ripcheck
LIBRARY := $(BUILD)/libripmodel.a

all: $(LIBRARY) $(addprefix $(BUILD)/,$(TOOLS))

$(BUILD)/obj/%.o: src/%.cpp $(wildcard include/rip/*.h) | $(BUILD)/obj
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	$(AR) $(ARFLAGS) $@ $^

$(BUILD)/%: tools/%.cpp tools/options.h $(LIBRARY)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(BUILD)/obj:
	mkdir -p $@

clean:
	rm -rf $(BUILD)/obj $(LIBRARY) $(addprefix $(BUILD)/,$(TOOLS))

.PHONY: all clean

TEST_SOURCES := $(wildcard tests/*.cpp)

$(BUILD)/modeltest: $(TEST_SOURCES) $(wildcard tests/*.h) $(LIBRARY)
	$(CXX) $(CXXFLAGS) -Itests $(TEST_SOURCES) $(LIBRARY) -o $@

test: $(BUILD)/modeltest
	$(BUILD)/modeltest

.PHONY: test
