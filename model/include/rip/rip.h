#pragma once

#include "rip/check.h"
#include "rip/generate.h"
#include "rip/layout.h"
#include "rip/library.h"
#include "rip/link.h"
#include "rip/raster.h"
#include "rip/types.h"
